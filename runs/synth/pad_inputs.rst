Input timing at the bidirectional pads
======================================

Timing the first full netlist with the func constraints showed that every
bidirectional pad adds two delays that the plan's port budgets leave out. The
board's 10 pF sits on the port net, so the driving cell ``sg13g2_buf_8``
charges it as well, and the pad's receiver then sees a slow edge. The slow
corner, ideal clocks, from an ``sd_dq`` input:

.. code-block:: text

   8.00    8.00 v input external delay
   5.04   13.04 v sd_dq[0] (inout)                        fanout 1, 10.288 pF, slew 6.447
   5.41   18.45 v gen_sd_dq[0].u_pad/p2c (sg13g2_IOPadInOut16mA)
   0.21   18.66 v u_core.u_sdram_io._1260_/X (sg13g2_mux2_1)
         18.35   data required time (falling edge 2.5 core cycles after the sd_clk rise)
         -0.31   slack (VIOLATED)

With propagated clocks the input delay counts from ``sd_clk`` at its pin,
which adds the toggle register and the ``sd_clk`` output pad (4.14 ns into
10 pF) to the arrival, while the capture register gains only the core tree.
The read capture then misses by about 5 ns at the slow corner, where the
design plan (Clocks) expected 3.7 ns of margin from a 1.2 ns input pad.
PCI inputs on the same pad type arrive 32.0 ns after the PCI clock edge
against a 30 ns period (23 ns + 4.80 ns + 4.20 ns), and miss by about the
PCI clock insertion delay.
Input-only pads (``pci_req_n``, the resets) carry no board load and are fast.

.. list-table::
   :header-rows: 1

   * - path (slow, ideal clocks)
     - input delay (ns)
     - driver into 10 pF (ns)
     - pad receiver (ns)
     - slack at the first register (ns)
   * - ``pci_par`` to ``perr_oe_q``
     - 23.0
     - 4.80
     - 4.22
     - -3.04
   * - ``pci_cbe_n[0]`` to ``bus_cbe_n[0]``
     - 23.0
     - 4.80
     - 4.20
     - -2.49
   * - ``sd_dq[0]`` to ``fall_beat[0]``
     - 8.0
     - 5.04
     - 5.41
     - -0.31

The placement of the full chip reports the same paths as its worst, with
placement wires and ideal clocks: ``pci_par`` to ``perr_oe_q`` at -5.33 ns
and ``sd_dq[0]`` to ``fall_beat[0]`` at -0.52 ns. The constraints keep the
limits' driver and load on every port, so the misses stand until the pads,
the capture point or the budgets change. They were not yet timed with a
clock tree and parasitics. Synthesis cannot shorten
them, since no logic lies between the pads and the first registers.

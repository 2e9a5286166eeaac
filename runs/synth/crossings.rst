Clock-domain crossings of the synthesized chip
==============================================

Sign-off searches crossings in the final netlist, so the first search ran on
an unplaced DEF written from the synthesized chip, through a copy of the
configuration that pointed ``files.def`` at it. Without entries it listed
5,295 crossings in func, most of them two groups: the PCI crossing FIFOs
(Gray pointers, the event toggle and the FIFO words) and both reset pins
reaching unit registers. The entries in ``signoff/zillah_chip.toml`` cover the
FIFOs, the reset handshake, the resets and the BIST start pin in test modes.
On the synthesized chip of commit ``41f0049`` six of eleven items pass, and
what still fails is the design's:

.. code-block:: text

   fail synchroniser/u_core.u_clock_reset.core_phase: logic ahead of
   u_core.u_clock_reset.u_core_ack_sync.stage1 joins u_core.u_clock_reset.pci_quiet[3],
   u_core.u_clock_reset.u_pci_sync.q[0] and can glitch, ...
   fail reset/rst_n: pci_rst_n to u_core.u_pci_arbiter.bridge_gnt: stage 1 of 2
   (u_core.u_pci_arbiter.bridge_gnt) must feed one flip-flop of its own clock and
   nothing else, ...
   fail unlisted/func: 2 crossings with no [[crossing]] entry:
   u_core.u_mbist.done (core_clk) to pci_gnt_n[0] (pci_clk), u_core.u_mbist.fail ...

.. list-table::
   :header-rows: 1

   * - finding
     - cause
     - mend
   * - glitch ahead of the handshake synchronizers
     - ``core_stop``, ``core_ack``, ``pci_stop`` and ``pci_ack`` are decoded from two registers each in ``clock_reset``; ``core_phase`` passes from STOP to RESET by changing both bits
     - register each level before its ``sync_2ff``
   * - raw resets reach unit registers in func
     - the test-mode reset bypass (``test_mode ? rst_n : ...``) is built as a hazard-free gate network whose consensus term keeps the pin on a timed path when ``test_mode`` is 0 (synthesis note MAP-008: no AO222 cell in the kit)
     - place an ``sg13g2_mux2_1`` for each bypass, behind a wrapper, so that case analysis cuts the pin
   * - BIST status reaches the grant pads in func, grant registers in test modes
     - the grant pads' test multiplexer in ``pci_io`` is merged into shared gates, so case analysis on ``test_mode`` does not cut the unselected input; the func timing times it as a crossing (-16.75 ns against the PCI output budget)
     - a multiplexer cell for the pad's test selection

After commit ``b589198`` registered the handshake levels and put the reset
bypass on multiplexer cells, the handshake entry names the new registers
(``core_stop``, ``core_ack_q``, ``pci_stop``, ``pci_ack_q``) and eight of eleven
items pass. The raw resets now reach only their synchronizers, and the
func timing has no path from ``rst_n`` to a unit register. What stays is the
grant pads' test multiplexer, which still times ``mbist.fail`` to
``pci_gnt_n[1]`` at -16.75 ns in func, and in shift the PCI pad registers'
data inputs from the core chains' scan-in pads, which the synthesized netlist
has before scan insertion holds them on their scan inputs.

.. list-table::
   :header-rows: 1

   * - netlist
     - items passed
     - unlisted crossings (func, shift, capture)
   * - ``41f0049``
     - 6 of 11
     - 2, 8, 2, and two structure failures
   * - ``b589198``
     - 8 of 11
     - 2, 8, 2

A search on the placed chip did not run: sign-off's netlist reader stops on
the lockup latch's tie cell, whose instance and net are both named
``scan_lockup_tie`` by the scan stitching.

.. code-block:: text

   ERROR crossings    0 of 1 items passed, 15 s
           error run: yosys exited with 1: ... ERROR: Cannot add cell `\scan_lockup_tie'
           because a signal with the same name was already created ...

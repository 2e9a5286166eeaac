Synthesis timing through test multiplexers and pad loops
========================================================

The first synthesis with the PCI units in the core (2,400 cells) reported
the PCI clock out of reach and built the whole PCI domain relaxed:

.. code-block:: text

   Note: [FLOW-040] 2409 cells, 841 of them registers, area 1495320.5; the clock
   of 30.00 ns is missed by 16.69 ns, at pci_clk
   Note: [FLOW-046] the latest path runs from u_core/u_mbist/fail$_DFFE_PP0P_/Q
   to pci_gnt_n[1]

The path runs from the BIST status register through the test multiplexer in
``pci_io`` to a PCI grant pad. The func constraints hold ``test_mode`` at 0,
but synthesis only cuts paths at the case analysis pin and carries no
constant through the logic behind it, so the multiplexer stayed open and the
path was timed as a core-to-PCI crossing against the PCI output budget. The
same holds for the request pads, which reach the core as scan enable and BIST
start. The synthesis script now cuts both groups of paths itself. The sign-off
timer propagates the constant through the multiplexer (checked on a two-input
multiplexer with its select under case analysis: no path from the unselected
input), so the constraints need no such exception.

With the full core, synthesis timed a second path that the sign-off timer
does not have: from ``sd_dq_out`` through each ``sd_dq`` pad and back out of
its receiver to the falling-edge ``fall_beat`` register, half a core cycle
later.

.. code-block:: text

   Note: [FLOW-046] the latest path runs from
   u_core/u_sdram_io/sd_dq_out[1]$_DFFE_PP0P_/Q to
   u_core/u_sdram_io/fall_beat[1]$_DFFE_NP_/D ... between a rising and a falling edge

OpenSTA finds no path from ``core_clk`` through the ``p2c`` pins of these pads,
so the loop is cut in the synthesis script only.

.. list-table::
   :header-rows: 1

   * - run
     - worst core_clk slack (ns)
     - worst pci_clk slack (ns)
     - cells
   * - PCI units, test multiplexers timed
     - 2.34
     - -16.69
     - 2,409
   * - PCI units, test multiplexers cut
     - 2.34
     - -2.38
     - 2,384
   * - full core, pad loop timed
     - -5.89
     - -3.08
     - 44,881
   * - full core, pad loop cut
     - -1.26
     - -3.07
     - 44,859

The remaining ``pci_clk`` miss is the pad input path, which no synthesis can
shorten (see the pad input record). The ``core_clk`` figures come from the
synthesis report, which times wires by fan-out alone; the estimate that the
netlist was built by meets ``core_clk``, and OpenSTA without wires finds the
SRAM output registers latest, with 1.4 ns to spare. The processor's
``fetch_addr`` and ``m1_result`` paths lead the report and are the ones to
watch after placement.

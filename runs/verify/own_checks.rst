Own checks of the routed chip: IR drop and clock tree
=====================================================

Sign-off judges static IR drop at the workload power and the clock skew at
the port registers. The specification's targets go further: at most 2% drop
per rail at 1.25 times the workload power, and at most 3.5 ns of core clock
insertion delay from the pad with at most 0.6 ns of skew. Two scripts of the
project measure these on the routed chip, and ``make checks`` runs both on
``FINAL_DEF`` and ``FINAL_SPEF``. ``make check-bad-inputs`` cuts a spoiled
copy of the same layout for each and requires the check to fail for the
reason it was spoiled for.

The figures below come from the routed chip of the current tree and its
sign-off run (``build/pnr`` and ``build/signoff/zillah_chip`` of that build).

IR drop at 1.25 times the workload power
----------------------------------------

``scripts/check_ir.tcl`` reads the routed DEF, the kit's typical Liberty
(1.2 V, 25 C, the corner at which sign-off takes power), the SPEF and the
functional SDC. The pin activity is the one that sign-off's power check
records from the testbench's ``workload`` run on the final netlist
(``build/signoff/zillah_chip/activity/activity.tcl``). You must therefore run
sign-off before ``make checks``, as ``make signoff`` does. The check fails
when fewer than 95% of the cell pins get an activity.

Each instance is fed 1.25 times its workload power at a fixed 1.2 V, so it
draws 1.25 times its current. The pads are left out, as in sign-off, because
they draw through their own supply pins beside the sources. Each rail is fed
at the bond pad of each of its four supply pads (a 70 um square at the pad's
bond position), which are the same feed points as sign-off's block pins on
the pads. The worst drop is taken over every supply pin in the solver's
voltage file and held to 2% of 1.2 V (24 mV).

The check also fails on a missing activity file or an unparsed line in it, a
missing rail, a supply pad without a bond pad on its rail, a count of pad
sources other than four, a solver stop, an unparsed voltage file, and any
cell or macro on a rail that gets no voltage.

Note that OpenROAD's grid solver adds the timer's own power of a cell to the
power set for it with ``set_pdnsim_inst_power`` whenever Liberty is loaded.
With every instance set to 0 W, the solver still drew 104.7 mA from the VDD
sources (11.6 mV worst drop), exactly as with none set. The check therefore
writes the instance powers in a first session and solves the grid in a second
session without Liberty.

With sign-off's own instance powers at the workload power and these sources,
the solver gives 6.37 mV (0.53%) on VDD, against sign-off's 6.35 mV (0.53%),
so the sources and the grid model agree with sign-off's.

.. code-block:: text

   check_ir: workload activity on 205505 of 205593 cell pins (100.0%)
   check_ir: workload power 47.92 mW in the core and macros, 53.00 mW in the pads
   check_ir: 255213 instances draw 59.89 mW at 1.25 times the workload power
   check_ir: VDD fed at 4 of 4 supply pads (sg13g2_IOPadVdd)
   check_ir: VDD worst drop 8.14 mV, 0.678% of 1.2 V (at most 2.0%) at FILLER_218_2380/VDD at (1489.2090, 1174.9810) um, PASS
   check_ir: VSS fed at 4 of 4 supply pads (sg13g2_IOPadVss)
   check_ir: VSS worst drop 6.46 mV, 0.538% of 1.2 V (at most 2.0%) at FILLER_149_2841/VSS at (1710.4860, 914.2990) um, PASS
   check_ir: IR drop at 1.25 times the workload power PASS

.. list-table::
   :header-rows: 1

   * - rail
     - sign-off, workload power (46.85 mW)
     - own check, 1.25 times (59.89 mW)
     - limit
   * - VDD
     - 6.35 mV, 0.53%
     - 8.14 mV, 0.678%
     - 2%
   * - VSS
     - 4.98 mV, 0.41%
     - 6.46 mV, 0.538%
     - 2%

The check finds 2.3% more core power than sign-off (47.92 against
46.85 mW). Sign-off uses its own extraction and the flow platform's copy of
the cell Liberty, and the check uses the layout's SPEF and the kit's Liberty.
The whole check took 12 minutes on one core.

The bad input ``tests/cases/ir_cut_pads.tcl`` removes the 96 VDD wires that
reach into the pad ring, so the core ring keeps its straps but touches no pad.
The solver then finds the core grid unconnected and stops:

.. code-block:: text

   ir_cut_pads: removed 96 VDD wires over 208 pad cells
   [ERROR PSM-0069] Check connectivity failed on VDD.
   check_ir: FAIL, VDD: parts of the grid have no path to the pad sources, so the solver stopped (PSM-0069)
   check_ir: VSS worst drop 6.46 mV, 0.538% of 1.2 V (at most 2.0%) at FILLER_149_2841/VSS at (1710.4860, 914.2990) um, PASS
   check_ir: FAIL, VDD: no drop measured
   check_ir: rails FAIL
   check_ir: IR drop at 1.25 times the workload power FAIL

Current density is not judged, and the activity carries no glitches, as in
sign-off.

Clock insertion delay and skew
------------------------------

``scripts/check_clock.tcl`` times the routed chip at the slow corner with its
parasitics. It measures every register and SRAM clock pin on ``core_clk`` from
the pad, each against the pad edge that clocks it, and takes the skew over
the sinks of each edge.

.. code-block:: text

   check_clock: 7637 clock pins, 0 without an arrival
   check_clock: rise-edge sinks 7621, insertion 2.026 ns at u_core.u_dcache.snoop_line_q[10]$_DFFE_PP_/CLK, earliest 1.704 ns at u_core.u_icache.u_way0.u_macro/A_CLK, skew 0.322 ns
   check_clock: fall-edge sinks 16, insertion 3.154 ns at u_core.u_sdram_io.fall_beat[5]$_DFFE_NP_/CLK, earliest 3.129 ns at u_core.u_sdram_io.fall_beat[12]$_DFFE_NP_/CLK, skew 0.025 ns
   check_clock: insertion delay from the pad 3.154 ns (at most 3.5 ns)
   check_clock: skew among sinks of one edge 0.322 ns (at most 0.6 ns)
   check_clock: PASS

The bad input ``tests/cases/clock_cut_tree.tcl`` follows the clock of the
first SRAM by name back through its clock gate and takes the tree buffer there
off its net, so that every sink behind it loses the clock:

.. code-block:: text

   clock_cut_tree: cutting clkbuf_leaf_28__180_ (sg13g2_buf_8) from clknet_leaf_28__180_, 6 sinks behind it
   check_clock: 7516 clock pins, 2 without an arrival
   check_clock: FAIL, 2 clock pins have no arrival
   check_clock: FAIL

The first form of the check counted flops by the clock that reached them,
so the 121 flop clock pins behind the cut left the count (7637 to 7516)
without a message, and only the two SRAM pins, found by cell, were reported.
A cut in front of flops alone would have passed. The check now takes the
clock pin of every register but those on ``pci_clk`` and the spare flops,
whose clocks are tied, so a register that no clock reaches counts as a pin
without an arrival. On the placed chip of the first whole run (commit
``ce0ffba``, without parasitics) and on its cut copy:

.. code-block:: text

   check_clock: 7627 clock pins, 0 without an arrival
   check_clock: PASS

   check_clock: 7627 clock pins, 122 without an arrival
   check_clock: FAIL, 122 clock pins have no arrival
   check_clock: FAIL

``make checks`` used to pass the clock check's output through grep without
``pipefail``, so the pipeline took grep's status and a failing clock check
counted as passed. The target now sets ``pipefail``.

Bad inputs in CI
----------------

CI has no routed chip, so ``make check-bad-inputs`` cuts both cases from the
CI placement (``8_detail.def``), without parasitics or activity. The clock case
then takes the pad's output off the clock net (4268 sinks) and the check
reports ``20 clock pins, 20 without an arrival``. The IR check reports the
missing activity and, as required, the VDD grid cut from the pads. The target
took 2.6 minutes there, and 11.5 minutes on the routed chip.

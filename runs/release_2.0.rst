Release 2.0
===========

Release 2.0 of Zillah-HBMC is a new layout of the chip with the function of
release 1.1 and the mends of review cases 6.1 to 6.3 and 7.1 to 7.15,
closed at a 6.667 ns core clock and signed off as two speed grades on the
one GDS: 150 MHz (``signoff/zillah_chip_150.toml``) and 133 MHz
(``signoff/zillah_chip.toml``). It was made by ``make signoff`` at commit
``4b288e1``. Every figure below comes from the runs named with it.

Two earlier layouts of 2.0 were signed off too: the first at ``e1631ae``,
whose RTL has the faults of cases 7.1 to 7.11, and the second at
``6de540c``, whose RTL has those of cases 7.13 to 7.15. This layout
replaces both.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it did
     - result
   * - release run of 2.0, 2026-12-23
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``4b288e1`` (``/work/rel20c`` with ``build/`` a link to a folder of its own, an empty HOME), on seven router threads and two sign-off runs of seven jobs side by side: synthesis at 6.667 ns, the layout to the merged GDS, the sign-off command on both configurations, the antenna deck beside them, then the own checks and the hand-off
     - SIGNOFF PASS for ``zillah_chip_150`` and for ``zillah_chip``, 30 checks passed each (frozen, rebuilt, levels and record not applicable); checks: 0 failed; handoff: 0 failed; 49 minutes
   * - grade figures
     - ``make grade-figures PNR_THREADS=2`` in the same clone after the run
     - every figure met at both grades; the table below
   * - release bars
     - ``signoff run ... --release`` on both configurations in the same clone at ``898a1fb``, which adds the recorded figures of the release run and changes no input of the layout
     - see Release bars
   * - CI
     - ``.ci/run`` on a fresh clone with an empty HOME
     - 8 of 8 steps on ``497410a`` (the RTL, flow and constraints of ``4b288e1``), unit 19 of 19, 6 minutes

The clone built the same synthesized netlist and the same routed DEF as
layout 3 of ``runs/pnr/closure_channel_vias.rst``, byte for byte.

Sign-off
--------

Both runs judged the same GDS, DEF and netlist. Each passed every check
that applies:

.. code-block:: text

   SIGNOFF PASS zillah_chip_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS zillah_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table:: Figures of the two runs
   :header-rows: 1

   * - figure
     - 150 MHz grade
     - 133 MHz grade
   * - core clock (sign-off period)
     - 6.667 ns
     - 7.5 ns
   * - ``bench_write_mbps`` (at least 125)
     - 125.8
     - 125.7
   * - ``bench_read_mbps`` (at least 90), beside posted writes and misses
     - 97.0 (75.7)
     - 97.0 (67.3)
   * - ``bench_refill_cycles`` (at most 14)
     - 14
     - 14
   * - ``bench_passed_refill_cycles`` (at most 782)
     - 421
     - 510
   * - coverage, lines and branches
     - 98.26% and 97.17%
     - 98.44% and 97.32%
   * - mutants, all and control
     - 27 of 30 and 18 of 20 (2 proved equivalent)
     - 28 of 30 and 18 of 20 (2 proved equivalent)
   * - gate-level runs
     - 24 of 24 items
     - 24 of 24 items
   * - cells after synthesis; buffers and ties aside
     - 43,648; 40,429
     - the same netlist
   * - placed cells, decap and fill aside; cell area
     - 61,369; 1,064,487 um2
     - the same layout
   * - worst setup item, every mode and corner
     - 0 ns at ``scan_lockup_0``, which borrows
     - the same
   * - worst hold, every mode and corner
     - +0.098 ns
     - +0.098 ns
   * - clock arrival at port registers (core_clk, slow)
     - 0.183 ns from the mean
     - 0.183 ns
   * - workload power, typical corner
     - 139.2 mW
     - 129.3 mW
   * - static IR drop at the workload power, VDD and VSS
     - 0.85% and 0.63%
     - 0.76% and 0.57%
   * - DRC, LVS, routing
     - 0 violations (3 items), 23 of 23 items, 0 violations in 6 items
     - the same

The mutant survivors are 2, 12 and 20 of the whole draw and 99 and 101 of
the control draw at 150 MHz, and 2 and 20 with 99 and 101 at 133 MHz. 12
is the value of ``core_quiet``'s clear in ``clock_reset``, which the unit
bench ``clock_reset_tb`` catches. 99 and 101 are the former 100 and 102,
renumbered by the RTL's changes; applied by hand to the RTL of
``3d2026a``, ``pci_target_tb`` and ``dcache_tb`` fail on them. The buffer
manager is left out of the draw (``runs/verify/mutants.rst``).

Timing at both grades
---------------------

``make grade-figures`` after the run, in ns. Between registers means every
path between flip-flops and SRAMs, the lockup latch aside; windows are
timed on sign-off's parasitics, setup at the slow corner and hold at the
fast one.

.. list-table::
   :header-rows: 1

   * - path
     - 150 MHz setup / hold
     - 133 MHz setup / hold
   * - between registers, sign-off's extraction
     - +0.136 / +0.097
     - +0.969 / +0.097
   * - between registers, the flow's extraction
     - +0.139 / +0.100
     - +0.972 / +0.100
   * - lockup latch ``scan_lockup_0``
     - 0 / met (borrows)
     - 0 / met (borrows)
   * - SDRAM read capture, ``sd_dq`` to ``fall_beat``, func
     - +0.165 / +2.692
     - +2.206 / +2.234
   * - SDRAM read capture in capture mode
     - +0.459 / +2.001
     - +0.625 / +2.375
   * - PCI inputs to their pad registers
     - +2.560 / +0.239
     - +2.560 / +0.239
   * - FRAME#, IRDY#, TRDY#, STOP# into target and master
     - +1.451 / +0.268
     - +1.451 / +0.268
   * - PAR to the PERR# registers
     - +2.811 / +0.375
     - +2.811 / +0.375
   * - PERR# to the parity event toggle
     - +2.503 / +0.461
     - +2.503 / +0.461
   * - registers to PCI outputs
     - +1.736 / +0.203
     - +1.736 / +0.203
   * - PCI inputs in capture mode, worst at the test start pin ``pci_req_n[1]``
     - +0.139 / +0.239
     - +0.763 / +0.239
   * - memory test flags to ``pci_gnt_n``, capture
     - +1.672 / +2.615
     - +3.130 / +2.615

The SRAM output registers stand at the SRAM pins, so the SRAM reads are not
the worst paths between registers. The read capture keeps +0.165 ns at
150 MHz with the falling edge moved by 5% of the period. The flow's own
extraction reads the chip's worst setup at -0.367 ns on the pad paths
(``14_final slow: worst setup -0.367 ns``), about 0.5 ns worse than
sign-off's, as on the earlier layouts.

Own checks
----------

.. code-block:: text

   check_clock: insertion delay from the port 2.679 ns (at most 3.5 ns)
   check_clock: skew over both edges 0.551 ns (at most 0.6 ns)
   check_ir: workload power 80.82 mW in the core and macros, 68.99 mW in the pads
   check_ir: VDD worst drop 13.38 mV, 1.115% of 1.2 V (at most 2.0%) at FILLER_343_1912/VDD at (1264.5690, 1644.8980) um, PASS
   check_ir: VSS worst drop 9.99 mV, 0.833% of 1.2 V (at most 2.0%) at FILLER_185_3008/VSS at (1789.9080, 1050.4630) um, PASS
   check_spares: spare share 3.38% (at least 2.0%)
   check_spares: farthest cell rebuffer6521 at 141.0 um (at most 150.0 um)
   check_spares: 0 untied spare inputs
   check_decap: utilization 43.5% (logic 1064487 um2, macros 671654 um2; at most 53.0%)
   check_decap: 0 row gaps wide enough for sg13g2_decap_4 hold none (widest 0.00 um)
   scan: 8 passed, 0 failed
   xcheck: 129 checks, 0 with an unknown control output
   check_antenna: PASS, no gate over its antenna ratio
   checks: 0 failed

The worst VDD drop of the own check lies beside the east edge of the data
cache's tag SRAM, outside the zones in which the grid stage leaves out the
rail via stacks. It was 1.054% on the second layout of 2.0.

The IR check judges 1.25 times the 150 MHz workload power (101.02 mW of
the core's instances), the grade that draws the most. The four-state bench
runs a fixed 7.5 ns clock; it is zero-delay, so its result does not depend
on the grade.

Hand-off items
--------------

``make handoff`` in the release run wrote 185 files of 19 items to
``build/handoff/`` and listed each with its SHA-256 in ``MANIFEST.csv``,
whose own SHA-256 is
``eb30cb9da7f3e1dc5295526256b00265e1827e8f7c3f34699167962d423748aa``.
The timing, IR and constraint files of each grade are listed there.

.. list-table::
   :header-rows: 1

   * - path under ``build/handoff/``
     - SHA-256
   * - ``zillah_chip.gds``
     - ``373590d3238cfdaa686785211058cd975fffdf3192206759700e85fda735de79``
   * - ``zillah_chip.v``
     - ``b47943998998b38cbe4e7c61c98ac604f13e9190261e6577bc9c846a3dc9a254``
   * - ``views/zillah_chip_slow.lib``
     - ``c64b3f0ace8767c34ce271bd3b07b7cd356016b70e6e08849cbf8a4bbc527200``
   * - ``views/zillah_chip_typ.lib``
     - ``6fc3d0b771657c8338c3c29208fe8905c6cf34769c98881386a8d5b07be1eb68``
   * - ``views/zillah_chip_fast.lib``
     - ``e129476ec090d594fe679ef1837f93d6df7bd7b6198618ffb0d965c8db200248``
   * - ``spef/zillah_chip.slow.spef``
     - ``fb7693ec0043c3375c37d3c03ff58a09e1fde99eeacaba5af9c3139dd30970f7``
   * - ``spef/zillah_chip.typ.spef``
     - ``92ac43c6e0ec1e6792e04c246d1bfb991dcf9831b4a7ae0dee4593ce1e4e7ce3``
   * - ``spef/zillah_chip.fast.spef``
     - ``29f1d4851142326c1c29f8112a935d983ff137427bbeb3261760b247a2fe66c7``
   * - ``signoff/150/report.json``
     - ``27f41c694d977af3de4d8a2742d542e20754366ba188d85f5cbb1f44282cd430``
   * - ``signoff/133/report.json``
     - ``d52e1137d7acbc93e03e69a5f0a798a8199a1d68228eec505e1a9641e1e8362a``

Every read-back passed in that run:

.. code-block:: text

   pad_table: PASS, 100 pads, 88 signal ports each on one pad, all inside the die
   same_parasitics: slow, typ, fast: the two runs' SPEF files are the same but for their *DATE
   check_gds: PASS, the hand-off GDS is the one that sign-off judged, with seal ring and fill (each grade)
   check_netlist: PASS, the hand-off netlist is the one that equivalence proved (each grade)
   check_sdc: PASS, 150: 3 modes read on build/handoff/zillah_chip.v without another warning, and as the run read them
   check_sdc: PASS, 133: 3 modes read on build/handoff/zillah_chip.v without another warning, and as the run read them
   check_lef_pins: PASS, 92 pins in 100 shapes, each on a bond pad of its net, and every pad pinned
   check_liberty: PASS, slow: 8 paths within 0.05 ns (worst 0.024 ns); typ 0.013 ns; fast 0.009 ns
   handoff_manifest: PASS, 185 files of 19 items in build/handoff/MANIFEST.csv
   handoff: 0 failed

Inputs and layout
-----------------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - synthesized netlist (``build/synth/zillah_chip.v``)
     - ``c0e96820f95103dfc2a0060baa53b7118ec8c305553d2c8242fc6ed1d2278a4a``
   * - routed DEF that sign-off judged (``build/pnr/zillah_chip.def``, the ECO stage's output)
     - ``4b005bc4a40f987901c1991d76d3bc803f9e964c05dd15f8bffe58e4efcd0a06``

Release bars
------------

``signoff run signoff/zillah_chip_150.toml --release`` and
``signoff run signoff/zillah_chip.toml --release``, side by side with six
jobs each, in the release clone at ``898a1fb`` on the release run's
layout, 39 minutes:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS zillah_chip_150: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS zillah_chip: 31 passed; not applicable: frozen, rebuilt, levels

What was not run
----------------

- The kit's extra DRC rules (``[decks] extra_rules = false``).
- A rebuild of the hand-off files byte for byte.
- ``make unit``, ``make lint`` and the bus checker in this clone. CI ran
  CI ran the unit benches on ``497410a`` (19 of 19), and ``make lint``
  passed in the main checkout on the same RTL.
- Not checked by a committed bench: the drain time of a full crossing (14
  PCI clocks), the eleventh PCI edge after a second ``rst_n`` fall, and the
  DISCARD latency.

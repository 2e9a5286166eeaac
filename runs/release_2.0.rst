Release 2.0
===========

Release 2.0 of Zillah-HBMC is a new layout of the chip with the function of
release 1.1 and the mends of review cases 6.1 to 6.3 and 7.1 to 7.12,
closed at a 6.667 ns core clock and signed off as two speed grades on the
one GDS: 150 MHz (``signoff/zillah_chip_150.toml``) and 133 MHz
(``signoff/zillah_chip.toml``). It was made by ``make signoff`` at commit
``6de540c9`` (``6de540c``). Every figure below comes from the runs named
with it.

The first layout of 2.0, made at ``e1631ae``, was signed off at both grades
too. Its RTL has the faults of cases 7.1 to 7.11, so this layout replaces it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it did
     - result
   * - release run of 2.0, 2026-12-23
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``6de540c`` (``/work/rel20b`` with ``build/`` a link to a folder of its own, an empty HOME), on seven router threads and two sign-off runs of seven jobs side by side: synthesis at 6.667 ns, the layout to the merged GDS, the sign-off command on both configurations, the antenna deck beside them, then the own checks and the hand-off
     - SIGNOFF PASS for ``zillah_chip_150`` and for ``zillah_chip``, 30 checks passed each (frozen, rebuilt, levels and record not applicable); checks: 0 failed; handoff: 0 failed; 48 minutes
   * - grade figures
     - ``make grade-figures PNR_THREADS=2`` in the same clone after the run
     - every figure met at both grades; the table below
   * - release bars
     - ``signoff run ... --release`` on both configurations in the same clone at ``e407413``, which adds the recorded figures of the release run and changes no input of the layout
     - see Release bars
   * - CI
     - ``.ci/run`` on a fresh clone with an empty HOME
     - 8 of 8 steps on ``819d030`` (the RTL, flow and constraints of ``6de540c``), 6 minutes

The clone built the same synthesized netlist and the same routed DEF as
layout 11 of ``runs/pnr/closure_mends.rst``, byte for byte. Later commits
changed one RTL comment (``7170223``, the same netlist by SHA-256) and the
ECO stage's form (``ec02703``), and ``make pnr-gds`` on ``ec02703`` built
the same routed DEF again (``e12952d6...``).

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
     - 43,535; 40,250
     - the same netlist
   * - placed cells, decap and fill aside; cell area
     - 59,963; 1,052,755 um2
     - the same layout
   * - worst setup item, every mode and corner
     - 0 ns at ``scan_lockup_0``, which borrows
     - the same
   * - worst hold, every mode and corner
     - +0.095 ns
     - +0.095 ns
   * - clock arrival at port registers (core_clk, slow)
     - 0.137 ns from the mean
     - 0.137 ns
   * - workload power, typical corner
     - 138.5 mW
     - 128.6 mW
   * - static IR drop at the workload power, VDD and VSS
     - 0.81% and 0.59%
     - 0.73% and 0.53%
   * - DRC, LVS, routing
     - 0 violations (3 items), 23 of 23 items, 0 violations in 6 items
     - the same

The mutant survivors are 2, 12 and 20 of the whole draw and 100 and 102 of
the control draw at 150 MHz, and 2 and 20 with 100 and 102 at 133 MHz. 12
is the former 11, the value of ``core_quiet``'s clear in ``clock_reset``,
which the unit bench ``clock_reset_tb`` catches. The buffer manager is
left out of the draw (``runs/verify/mutants.rst``).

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
     - +0.131 / +0.095
     - +0.798 / +0.095
   * - between registers, the flow's extraction
     - +0.117 / +0.104
     - +0.882 / +0.104
   * - lockup latch ``scan_lockup_0``
     - 0 / met (borrows)
     - 0 / met (borrows)
   * - SDRAM read capture, ``sd_dq`` to ``fall_beat``, func
     - +0.111 / +2.694
     - +2.152 / +2.235
   * - SDRAM read capture in capture mode
     - +0.448 / +1.984
     - +0.614 / +2.359
   * - PCI inputs to their pad registers
     - +2.587 / +0.150
     - +2.587 / +0.150
   * - FRAME#, IRDY#, TRDY#, STOP# into target and master
     - +1.564 / +0.485
     - +1.564 / +0.485
   * - PAR to the PERR# registers
     - +2.555 / +0.413
     - +2.555 / +0.413
   * - PERR# to the parity event toggle
     - +2.680 / +0.435
     - +2.680 / +0.435
   * - registers to PCI outputs
     - +1.564 / +0.241
     - +1.564 / +0.241
   * - test start pin to the PCI request register, capture
     - +0.331 / +0.150
     - +0.955 / +0.150

The SRAM output registers stand at the SRAM pins, so the SRAM reads are no
longer the worst paths between registers by a wide margin. The read
capture keeps +0.111 ns at 150 MHz with the falling edge moved by 5% of
the period. The flow's own extraction reads that window at -0.413 ns
(``13_eco func slow: worst setup -0.413 ns``), 0.52 ns worse than
sign-off's, as on the first layout.

Own checks
----------

.. code-block:: text

   check_clock: insertion delay from the port 2.675 ns (at most 3.5 ns)
   check_clock: skew over both edges 0.551 ns (at most 0.6 ns)
   check_ir: workload power 80.06 mW in the core and macros, 68.99 mW in the pads
   check_ir: VDD worst drop 12.65 mV, 1.054% of 1.2 V (at most 2.0%) at clkbuf_0_u_core_u_dcache__00002_/VDD at (870.9600, 1334.8470) um, PASS
   check_ir: VSS worst drop 9.22 mV, 0.769% of 1.2 V (at most 2.0%) at FILLER_247_1912/VSS at (1264.5660, 1284.7390) um, PASS
   check_spares: spare share 3.47% (at least 2.0%)
   check_spares: farthest cell u_core.u_dcache._08639_ at 142.0 um (at most 150.0 um)
   check_spares: 0 untied spare inputs
   check_decap: utilization 43.2% (logic 1052755 um2, macros 671654 um2; at most 53.0%)
   check_decap: 0 row gaps wide enough for sg13g2_decap_4 hold none (widest 0.00 um)
   scan: 8 passed, 0 failed
   xcheck: 129 checks, 0 with an unknown control output
   check_antenna: PASS, no gate over its antenna ratio
   checks: 0 failed

The IR check judges 1.25 times the 150 MHz workload power (100.07 mW of
the core's instances), the grade that draws the most. The four-state bench
runs a fixed 7.5 ns clock; it is zero-delay, so its result does not depend
on the grade.

Hand-off items
--------------

``make handoff`` in the release run wrote 185 files of 19 items to
``build/handoff/`` and listed each with its SHA-256 in ``MANIFEST.csv``,
whose own SHA-256 is
``e37e4b35e5606da55622e381dc637da29c9a038909e9b94eb39b5d8567cf9512``.
The timing, IR and constraint files of each grade are listed there.

.. list-table::
   :header-rows: 1

   * - path under ``build/handoff/``
     - SHA-256
   * - ``zillah_chip.gds``
     - ``db5049b66f1b499eb02c825f00539c251fde3a6ead7781ecfe65a6f122417adf``
   * - ``zillah_chip.v``
     - ``7ee928a2e3385e970c996c6493393301a133b85047c1f39551b55cf826d630e2``
   * - ``views/zillah_chip_slow.lib``
     - ``1a4d357a903ae5ff2cf628fd6531422ecfec565f5997115b2fb6889de1515a98``
   * - ``views/zillah_chip_typ.lib``
     - ``3857d8d7675b16b043927de562d15dde34725346839274f47b0700b709b7a76c``
   * - ``views/zillah_chip_fast.lib``
     - ``2e466186d78cb58f8e36678467aaa467e67bb11b86239472bda4eb648b23bdae``
   * - ``spef/zillah_chip.slow.spef``
     - ``22210bb4bf381201d4c03baa0bf1ccfd111eaf44393dd4c0e604fd60fa2839e5``
   * - ``spef/zillah_chip.typ.spef``
     - ``6c73f3e1b14f7ce007a3cd45cb5cf222c3d3d4cc5bc1dc331b713f2c78555a3d``
   * - ``spef/zillah_chip.fast.spef``
     - ``dcb0ed5e32432703c87d40ee61fda65e51afe77e80c934ce35344dc065a7760e``
   * - ``signoff/150/report.json``
     - ``ab8d2a607b0c90460d745133708345fe6a0e6c1999578ea27a6a780bbbd3a667``
   * - ``signoff/133/report.json``
     - ``f972e1244589d59a2b79f850dd7a7f850e5d979bf5f21e6070f5402706834a0b``

Every read-back passed in that run:

.. code-block:: text

   pad_table: PASS, 100 pads, 88 signal ports each on one pad, all inside the die
   same_parasitics: slow, typ, fast: the two runs' SPEF files are the same but for their *DATE
   check_gds: PASS, the hand-off GDS is the one that sign-off judged, with seal ring and fill (each grade)
   check_netlist: PASS, the hand-off netlist is the one that equivalence proved (each grade)
   check_sdc: PASS, 150: 3 modes read on build/handoff/zillah_chip.v without another warning, and as the run read them
   check_sdc: PASS, 133: 3 modes read on build/handoff/zillah_chip.v without another warning, and as the run read them
   check_lef_pins: PASS, 92 pins in 100 shapes, each on a bond pad of its net, and every pad pinned
   check_liberty: PASS, slow: 8 paths within 0.05 ns (worst 0.022 ns); typ 0.014 ns; fast 0.008 ns
   handoff_manifest: PASS, 185 files of 19 items in build/handoff/MANIFEST.csv
   handoff: 0 failed

Inputs and layout
-----------------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - synthesized netlist (``build/synth/zillah_chip.v``)
     - ``c0ead152b39846ded91f0107c85c2ed9838d966ae4580ff08f89ab42b8eef5f4``
   * - routed DEF that sign-off judged (``build/pnr/zillah_chip.def``, the ECO stage's output)
     - ``e12952d6981d38b5fb49e7e28d77d9b66764a4dd69949da063ed047ca637e9ef``

Release bars
------------

``signoff run signoff/zillah_chip_150.toml --release`` and
``signoff run signoff/zillah_chip.toml --release``, side by side with seven
jobs each, in the release clone at ``e407413`` on the release run's
layout, 35 minutes:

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
  the unit benches on ``819d030`` (18 of 18), and ``make lint`` passed in
  the main checkout on the same RTL.
- Of the reset figures in ``doc/interface.rst``, unit benches added after
  the run check the pads' release after a short ``pci_rst_n`` pulse with
  nothing posted (``reset_crossing_tb``, 19 PCI clocks), the last SDRAM
  command after ``rst_n`` falls (five core clocks), the initialisation
  precharge (7,503rd and by the 7,550th ``sd_clk`` rise), the first retry
  after ``rst_n`` falls (sixth PCI edge) and the STATUS latency of
  PARITY_ERROR (four PCI clocks), in ``core_reset_figures_tb``. They change
  no RTL, so the layout stands. Not checked by a committed bench: the drain
  time of a full crossing (14 PCI clocks), the eleventh PCI edge after a
  second ``rst_n`` fall, and the DISCARD latency.

Release 2.0
===========

Release 2.0 of Zillah-HBMC is a new layout of the chip with the function of
release 1.1 and the mends of review cases 6.1 to 6.3 and 7.1 to 7.15,
closed at a 6.667 ns core clock and signed off as two speed grades on the
one GDS: 150 MHz (``signoff/zillah_chip_150.toml``) and 133 MHz
(``signoff/zillah_chip.toml``). It was made by ``make signoff`` at commit
``fe744eb``. Every figure below comes from the runs named with it.

Three earlier layouts of 2.0 were signed off too: the first at
``e1631ae``, whose RTL has the faults of cases 7.1 to 7.11, the second at
``6de540c``, whose RTL has those of cases 7.13 to 7.15, and the third at
``4b288e1``, whose scheduler could still take a refill straight from its
port while five refreshes were owed (mended in ``f97b3e4``). This layout replaces
all three.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it did
     - result
   * - release run of 2.0, 2026-12-23
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``fe744eb`` (``/work/rel20d`` with ``build/`` a link to a folder of its own, an empty HOME), on seven router threads and two sign-off runs of seven jobs side by side: synthesis at 6.667 ns, the layout to the merged GDS, the sign-off command on both configurations, the antenna deck beside them, then the own checks and the hand-off
     - SIGNOFF PASS for ``zillah_chip_150`` and for ``zillah_chip``, 30 checks passed each (frozen, rebuilt, levels and record not applicable); checks: 0 failed; handoff: 0 failed; 46 minutes
   * - grade figures
     - ``make grade-figures PNR_THREADS=2`` in the same clone after the run
     - every figure met at both grades; the table below
   * - release bars
     - ``signoff run ... --release`` on both configurations in the same clone at ``407dd64``, which adds the recorded figures of the release run and changes no input of the layout
     - see Release bars
   * - CI
     - ``.ci/run`` on a fresh clone with an empty HOME
     - 8 of 8 steps on ``a3e8d10`` (the RTL, flow and constraints of ``fe744eb``), unit 19 of 19, 6 minutes

The clone built the same synthesized netlist and the same routed DEF as
layout 4 of ``runs/pnr/closure_channel_vias.rst``, byte for byte.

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
     - 43,752; 40,465
     - the same netlist
   * - placed cells, decap and fill aside; cell area
     - 60,305; 1,059,034 um2
     - the same layout
   * - worst setup item, every mode and corner
     - 0 ns at ``scan_lockup_0``, which borrows
     - the same
   * - worst hold, every mode and corner
     - +0.094 ns
     - +0.094 ns
   * - clock arrival at port registers (core_clk, slow)
     - 0.143 ns from the mean
     - 0.143 ns
   * - workload power, typical corner
     - 140.8 mW
     - 130.7 mW
   * - static IR drop at the workload power, VDD and VSS
     - 0.99% and 0.63%
     - 0.89% and 0.56%
   * - DRC, LVS, routing
     - 0 violations (3 items), 23 of 23 items, 0 violations in 6 items
     - the same

The mutant survivors are 2, 12 and 20 of the whole draw and 99 and 101 of
the control draw at 150 MHz, and 2 and 20 with 99 and 101 at 133 MHz. 12
is the value of ``core_quiet``'s clear in ``clock_reset``, which the unit
bench ``clock_reset_tb`` catches. 99 and 101 are the former 100 and 102,
renumbered by the RTL's changes; applied by hand to clones of
``22c3f08``, whose RTL and benches are those of this layout,
``pci_target_tb`` and ``dcache_tb`` fail on them. The buffer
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
     - +0.238 / +0.094
     - +1.071 / +0.094
   * - between registers, the flow's extraction
     - +0.239 / +0.102
     - +1.072 / +0.102
   * - lockup latch ``scan_lockup_0``
     - 0 / met (borrows)
     - 0 / met (borrows)
   * - SDRAM read capture, ``sd_dq`` to ``fall_beat``, func
     - +0.206 / +2.712
     - +2.247 / +2.254
   * - SDRAM read capture in capture mode
     - +0.289 / +2.067
     - +0.455 / +2.442
   * - PCI inputs to their pad registers
     - +2.521 / +0.326
     - +2.521 / +0.326
   * - FRAME#, IRDY#, TRDY#, STOP# into target and master
     - +1.647 / +0.283
     - +1.647 / +0.283
   * - PAR to the PERR# registers
     - +3.035 / +0.345
     - +3.035 / +0.345
   * - PERR# to the parity event toggle
     - +2.444 / +0.540
     - +2.444 / +0.540
   * - registers to PCI outputs
     - +1.583 / +0.166
     - +1.583 / +0.166
   * - PCI inputs in capture mode, worst at the test start pin ``pci_req_n[1]``
     - +0.171 / +0.326
     - +0.796 / +0.326
   * - memory test flags to ``pci_gnt_n``, capture
     - +1.876 / +3.292
     - +3.334 / +3.292

The SRAM output registers stand at the SRAM pins, so the SRAM reads are not
the worst paths between registers. The read capture keeps +0.206 ns at
150 MHz with the falling edge moved by 5% of the period. The flow's own
extraction reads the chip's worst setup at -0.421 ns on the pad paths
(``14_final slow: worst setup -0.421 ns``), about 0.5 ns worse than
sign-off's, as on the earlier layouts.

Own checks
----------

.. code-block:: text

   check_clock: insertion delay from the port 2.539 ns (at most 3.5 ns)
   check_clock: skew over both edges 0.527 ns (at most 0.6 ns)
   check_ir: workload power 81.94 mW in the core and macros, 68.99 mW in the pads
   check_ir: VDD worst drop 15.80 mV, 1.316% of 1.2 V (at most 2.0%) at rebuffer5932/VDD at (1265.3100, 2007.0120) um, PASS
   check_ir: VSS worst drop 9.94 mV, 0.828% of 1.2 V (at most 2.0%) at FILLER_86_3046/VSS at (1808.8860, 673.3000) um, PASS
   check_spares: spare share 3.44% (at least 2.0%)
   check_spares: farthest cell rebuffer24864 at 142.1 um (at most 150.0 um)
   check_spares: 0 untied spare inputs
   check_decap: utilization 43.4% (logic 1059034 um2, macros 671654 um2; at most 53.0%)
   check_decap: 0 row gaps wide enough for sg13g2_decap_4 hold none (widest 0.00 um)
   scan: 8 passed, 0 failed
   xcheck: 129 checks, 0 with an unknown control output
   check_antenna: PASS, no gate over its antenna ratio
   checks: 0 failed

The worst VDD drop of the own check lies at the east end of the
instruction cache's data channel, 3 um east of the zone in which the grid
stage leaves out the rail via stacks, so the stacks that feed it from the
west are gone. It was 1.054% on the second layout of 2.0, whose grid kept
them, and 1.115% on the third, where it lay beside the data cache's tag
SRAM. Sign-off's own drop at the workload power is 0.99% there, against a
limit of 1.6%.

The IR check judges 1.25 times the 150 MHz workload power (102.42 mW of
the core's instances), the grade that draws the most. The four-state bench
runs a fixed 7.5 ns clock; it is zero-delay, so its result does not depend
on the grade.

Hand-off items
--------------

``make handoff`` in the release run wrote 185 files of 19 items to
``build/handoff/`` and listed each with its SHA-256 in ``MANIFEST.csv``,
whose own SHA-256 is
``c61f311500328cd68007c741dd278d8e49c7b5ff28aab16024ea02b5036d138b``.
The timing, IR and constraint files of each grade are listed there.

.. list-table::
   :header-rows: 1

   * - path under ``build/handoff/``
     - SHA-256
   * - ``zillah_chip.gds``
     - ``eb2de9ced37f15e76d9b01e8819b57b0dbab5e9dc48fd8326d68724825e7205f``
   * - ``zillah_chip.v``
     - ``1f1922b23bbf358080c839af2cdb87dd43738d814aaa4b89887e47e59abed151``
   * - ``views/zillah_chip_slow.lib``
     - ``99cc19879cd5e3f86d817c6807bb76de8d4faa7b52500b8c4aabe6d5c9f236ca``
   * - ``views/zillah_chip_typ.lib``
     - ``6dc4d050701923448d67ee4357c7e412a04605c065941472183def846c6025a8``
   * - ``views/zillah_chip_fast.lib``
     - ``48e53b8c4ff4e5ac7095831ea7ec94bb6a0ae594c104311caea439cde9ceff7b``
   * - ``spef/zillah_chip.slow.spef``
     - ``dd182cf64257155044011d8ef7983269d5bbfe5fb90ba4513e25ac593e26d31d``
   * - ``spef/zillah_chip.typ.spef``
     - ``1fee5bc70261a46ff92a1184c95801c351e4de03198245c369a5eba6edb8fa4d``
   * - ``spef/zillah_chip.fast.spef``
     - ``63b69559d7831c1e9e2134f5cdc21e0728ae388eb09b4ad38a84720a84921572``
   * - ``signoff/150/report.json``
     - ``29c0796307f1afa19651f7233ba592c715bf3761d42c4ffc41b2df2ca49b35ea``
   * - ``signoff/133/report.json``
     - ``3bad6454cd80853cd32690016d92eaae60c21086cf0dc7001dbb5e47b20c89a3``

Every read-back passed in that run:

.. code-block:: text

   pad_table: PASS, 100 pads, 88 signal ports each on one pad, all inside the die
   same_parasitics: slow, typ, fast: the two runs' SPEF files are the same but for their *DATE
   check_gds: PASS, the hand-off GDS is the one that sign-off judged, with seal ring and fill (each grade)
   check_netlist: PASS, the hand-off netlist is the one that equivalence proved (each grade)
   check_sdc: PASS, 150: 3 modes read on build/handoff/zillah_chip.v without another warning, and as the run read them
   check_sdc: PASS, 133: 3 modes read on build/handoff/zillah_chip.v without another warning, and as the run read them
   check_lef_pins: PASS, 92 pins in 100 shapes, each on a bond pad of its net, and every pad pinned
   check_liberty: PASS, slow: 8 paths within 0.05 ns (worst 0.022 ns); typ 0.013 ns; fast 0.008 ns
   handoff_manifest: PASS, 185 files of 19 items in build/handoff/MANIFEST.csv
   handoff: 0 failed

Inputs and layout
-----------------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - synthesized netlist (``build/synth/zillah_chip.v``)
     - ``9a02c7527613bd5007751b979939ba0ca49a150cead29c990585f8e32cf8f0a1``
   * - routed DEF that sign-off judged (``build/pnr/zillah_chip.def``, the ECO stage's output)
     - ``6e9303626a32b5fe4846e74e03d630c301d1870141dc7fd3f277e251ac145b61``

Release bars
------------

``signoff run signoff/zillah_chip_150.toml --release`` and
``signoff run signoff/zillah_chip.toml --release``, side by side with six
jobs each, in the release clone at ``407dd64`` on the release run's
layout, 40 minutes:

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
  CI ran the unit benches on ``a3e8d10`` (19 of 19), and ``make lint``
  passed in the main checkout on the same RTL.
- Not checked by a committed bench: the drain time of a full crossing (14
  PCI clocks), the eleventh PCI edge after a second ``rst_n`` fall, and the
  DISCARD latency.

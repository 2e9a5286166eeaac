Release 2.0
===========

Release 2.0 of Zillah-HBMC is a new layout of the chip with the function of
release 1.1, closed at a 6.667 ns core clock and signed off as two speed
grades on the one GDS: 150 MHz (``signoff/zillah_chip_150.toml``) and
133 MHz (``signoff/zillah_chip.toml``). It was made by ``make signoff`` at
commit ``e1631aeaf55f84eda167e640f07ca2c88c33d666`` (``e1631ae``). Every figure below comes from the
runs named with it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it did
     - result
   * - release run of 2.0, 2026-12-22
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``e1631ae`` (``/work/rel20`` with ``build/`` a link to a folder of its own), on seven router threads and two sign-off runs of seven jobs side by side: synthesis at 6.667 ns, the layout to the merged GDS, the sign-off command on both configurations, the antenna deck beside them, then the own checks and the hand-off
     - SIGNOFF PASS for ``zillah_chip_150`` and for ``zillah_chip``, 30 checks passed each (frozen, rebuilt, levels and record not applicable); checks: 0 failed; handoff: see Hand-off items; the make run took 120 minutes, the two sign-off runs about 100 of them side by side
   * - grade figures
     - ``make grade-figures`` in the same clone after the run: setup and hold between registers at both grades on the flow's extraction and on sign-off's, and the pad windows of func and capture mode on sign-off's parasitics
     - every figure met at both grades; the table below
   * - rebuilds of 1.0 and 1.1
     - ``make release-build RELEASE=1.0`` and ``RELEASE=1.1`` from ``7cb467b`` (``runs/release_rebuild.rst``)
     - both matched their records: 2 of 2 files each, 213 s and 224 s
   * - CI
     - ``.ci/run`` on fresh clones with an empty HOME
     - 8 of 8 steps on ``79653e2``, ``0342eea``, ``afe8ca4``, ``9e3389a`` and ``8affd5c``, 16 to 20 minutes each

Two earlier release runs were stopped: the run of ``0342eea`` failed
sign-off's crossing check at both grades (review case 6.6), and the run of
``afe8ca4`` left an SRAM read at -0.142 ns after the ECO stage
(``runs/pnr/closure_150.rst``).

``signoff run --release`` was not run on 2.0 in this session. It needs
the recorded figures committed first, and the release run ended too late
to run both configurations again before the work had to land.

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
     - 98.56% and 97.45%
     - the same
   * - mutants, all and control
     - 27 of 30 and 18 of 20 (1 and 2 proved equivalent)
     - the same
   * - gate-level runs
     - 24 of 24 items
     - 24 of 24 items
   * - cells after synthesis; buffers and ties aside
     - 42,832; 39,851
     - the same netlist
   * - placed cells, decap and fill aside; cell area
     - 59,572; 1,042,146 um2
     - the same layout
   * - worst setup item, every mode and corner
     - 0 ns at ``scan_lockup_0``, which borrows
     - the same
   * - worst hold, every mode and corner
     - +0.090 ns
     - +0.090 ns
   * - clock arrival at port registers (core_clk, slow)
     - 0.191 ns from the mean
     - 0.191 ns
   * - workload power, typical corner; in the pads
     - 137.7 mW; 61.2 mW
     - 127.9 mW; 59.1 mW
   * - static IR drop at the workload power, VDD and VSS
     - 0.79% and 0.60%
     - 0.70% and 0.54%
   * - DRC, LVS, routing
     - 0 violations (3 items), 23 of 23 items, 0 violations in 6 items
     - the same

The mutant survivors are 2, 11 and 20 of the whole draw and 100 and 102
of the control draw, at both grades. 11 is new: bit 1 of ``core_quiet``'s
clear value in ``clock_reset`` inverted, so that the core acknowledges a
PCI stop after two quiet clocks instead of four; the unit bench
``clock_reset_tb``, added after the run, catches it. The buffer manager is
left out of the draw (``runs/verify/mutants.rst``).

Timing at both grades
---------------------

``make grade-figures`` after the run, in ns. Run again later in the
same clone with the grades taken from the Makefile, it rebuilt the layout
to the same DEF (SHA-256 ``4242f791...``) and gave the same figures. Between registers means every
path between flip-flops and SRAMs, the lockup latch aside; windows are
timed on sign-off's parasitics, setup at the slow corner and hold at the
fast one.

.. list-table::
   :header-rows: 1

   * - path
     - 150 MHz setup / hold
     - 133 MHz setup / hold
   * - between registers, sign-off's extraction
     - +0.024 / +0.090
     - +0.857 / +0.090
   * - between registers, the flow's extraction
     - +0.023 / +0.102
     - +0.856 / +0.102
   * - lockup latch ``scan_lockup_0``
     - 0 / met (borrows)
     - 0 / met (borrows)
   * - SDRAM read capture, ``sd_dq`` to ``fall_beat``, func
     - +0.223 / +2.728
     - +2.264 / +2.270
   * - PCI inputs to their pad registers
     - +1.891 / +0.278
     - +1.891 / +0.278
   * - FRAME#, IRDY#, TRDY#, STOP# into target and master
     - +1.086 / +0.383
     - +1.086 / +0.383
   * - PAR to the PERR# registers
     - +2.226 / +0.507
     - +2.226 / +0.507
   * - PERR# to the parity event toggle
     - +2.844 / +0.391
     - +2.844 / +0.391
   * - registers to PCI outputs
     - +1.560 / +0.179
     - +1.560 / +0.179
   * - test start pin to the PCI request register, capture
     - +0.315 / +0.278
     - +0.940 / +0.278

At 150 MHz the SRAM reads into their output registers are the worst paths
between registers (``u_core.u_dcache.u_tags`` and ``u_way1``). The read
capture keeps +0.223 ns with the falling edge moved by 5% of the period.

Own checks
----------

.. code-block:: text

   check_clock: insertion delay from the port 2.536 ns (at most 3.5 ns)
   check_clock: skew over both edges 0.534 ns (at most 0.6 ns)
   check_ir: workload power 79.41 mW in the core and macros, 68.99 mW in the pads
   check_ir: VDD worst drop 12.44 mV, 1.037% of 1.2 V (at most 2.0%) at FILLER_388_1912/VDD at (1263.8510, 1817.5830) um, PASS
   check_ir: VSS worst drop 9.36 mV, 0.780% of 1.2 V (at most 2.0%) at clkbuf_leaf_416__180_/VSS at (1325.7410, 1020.3130) um, PASS
   check_spares: spare share 3.49% (at least 2.0%)
   check_spares: farthest cell u_core.u_dcache._08769_ at 141.8 um (at most 150.0 um)
   check_spares: 0 untied spare inputs
   check_decap: utilization 42.9% (logic 1042146 um2, macros 671654 um2; at most 53.0%)
   check_decap: 0 row gaps wide enough for sg13g2_decap_4 hold none (widest 0.00 um)
   scan: 8 passed, 0 failed
   xcheck: 129 checks, 0 with an unknown control output
   check_antenna: PASS, no gate over its antenna ratio
   checks: 0 failed

The IR check judges 1.25 times the 150 MHz workload power (99.26 mW of the
core's instances), the grade that draws the most. The four-state bench
runs a fixed 7.5 ns clock; it is zero-delay, so its result does not depend
on the grade.

Hand-off items
--------------

``make handoff`` in the release run wrote 185 files of 19 items to
``build/handoff/`` and listed each with its SHA-256 in ``MANIFEST.csv``,
whose own SHA-256 is
``4ddbc9da721829d66bd5ba8b6a5cda66b8438338adf9940bddcb2742d4c8ae57``.
The timing, IR and constraint files of each grade are listed there. The
pad table, the spare map and its picture, and the abstract are byte for
byte those of 1.0. The other items:

.. list-table::
   :header-rows: 1

   * - path under ``build/handoff/``
     - SHA-256
   * - ``zillah_chip.gds``
     - ``e759a7ae49eabf2014daac75ac043f1edcc8132884ab396deecd26e7ac9dd405``
   * - ``zillah_chip.v``
     - ``4b9ce5c2e1a8bb76c2193ef1301d639df3b709c31a871ed5e9c6e48ea6e9ec17``
   * - ``views/zillah_chip_slow.lib``
     - ``dc6f935162fc0d682df9ef0451d5f9a310b05dc99b73f4d0cdf02592755482d7``
   * - ``views/zillah_chip_typ.lib``
     - ``612d4fb4cc4a29a3b59183bfec33d8da9409475d689632a0f3e6000b51537975``
   * - ``views/zillah_chip_fast.lib``
     - ``c8c3a69e3f9c0495a4dee22b58126a3d569426a771764a219c910845d05fdc10``
   * - ``spef/zillah_chip.slow.spef``
     - ``84d34e161aa3f8f0c14263c74c1efe39105e92df305e1c59591bdf960e69fa5b``
   * - ``spef/zillah_chip.typ.spef``
     - ``73a318156703745ca8aee4bd6eb753e2dd554c65900185e5038dbec59c0c0ebd``
   * - ``spef/zillah_chip.fast.spef``
     - ``94dea88309ba097ec25299ee1011bff01ade156f3dcdec5518514c7a38f23d51``
   * - ``signoff/150/report.json``
     - ``edb211bfaf30ab7dde719fb512e07b341ebd227deb2ff69a264da250541414b6``
   * - ``signoff/133/report.json``
     - ``6b70bc4d1d29d50de81e8dbd5ca2d0216b5582a77e8db4052f669a596e11ac37``

Every read-back passed in that run:

.. code-block:: text

   pad_table: PASS, 100 pads, 88 signal ports each on one pad, all inside the die
   same_parasitics: slow, typ, fast: the two runs' SPEF files are the same but for their *DATE
   check_gds: PASS, the hand-off GDS is the one that sign-off judged, with seal ring and fill (each grade)
   check_netlist: PASS, the hand-off netlist is the one that equivalence proved (each grade)
   check_sdc: PASS, 150: 3 modes read on build/handoff/zillah_chip.v without another warning, and as the run read them
   check_sdc: PASS, 133: 3 modes read on build/handoff/zillah_chip.v without another warning, and as the run read them
   check_lef_pins: PASS, 92 pins in 100 shapes, each on a bond pad of its net, and every pad pinned
   check_liberty: PASS, slow: 8 paths within 0.05 ns (worst 0.021 ns); typ 0.013 ns; fast 0.008 ns
   handoff_manifest: PASS, 185 files of 19 items in build/handoff/MANIFEST.csv
   handoff: 0 failed

Inputs and layout
-----------------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - synthesized netlist (``build/synth/zillah_chip.v``)
     - ``f5d96d145b1ec5f07bdc353855b1fbe51ae7e7a3456885a037df5632c3ca696c``
   * - routed DEF that sign-off judged (``build/pnr/zillah_chip.def``, the ECO stage's output)
     - ``4242f7911acc9f376e002a845ab5eb678ef110f5b3887832a837e7e870ace3cb``

What was not run
----------------

- ``signoff run --release`` on either configuration.
- The kit's extra DRC rules (``[decks] extra_rules = false``).
- A rebuild of the hand-off files byte for byte.
- ``make unit`` and the bus checker in this clone. CI ran both on
  ``9e3389a`` (13 benches) and ``8affd5c`` (14, with ``clock_reset_tb``).
  ``make lint`` passed in the main checkout on the RTL of ``afe8ca4``,
  the last RTL change.
- The flow's own extraction reads the read capture at -0.299 ns at
  150 MHz (``14_final slow: worst setup -0.299 ns`` in the run's log),
  where sign-off's parasitics give +0.223 ns; pad windows are judged on
  sign-off's.

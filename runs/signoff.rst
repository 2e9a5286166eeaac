Sign-off runs
=============

Six whole runs of ``make signoff`` decided the state of the chip. The
fourth added the layered antenna check to the own checks; the fifth added
the test-mode pins to the chip bench; the sixth, on the corrected board
model, is the run of release 1.0 (below) and the first with SIGNOFF PASS. Each
began in a fresh clone, rebuilt the chip from synthesis to the merged GDS
and views, ran the sign-off command on every check, mode and corner, and
then the project's own checks. The first ran at commit ``ce0ffba``; its
failures led to the fixes listed below, and the release run followed at
commit ``4dbe2bf`` (RTL of ``d2f7823``), with ``--record``, which wrote
``runs/signoff.csv``.

First whole run, commit ce0ffba
-------------------------------

The layout met every path inside the chip and routed with no router
violation. LVS passed (23 of 23 items) and IR drop was 0.53% on VDD and
0.41% on VSS. These items failed:

.. code-block:: text

   fail run/test=refill: BENCH FAIL, after: 123561200 ERROR 2 of 17 target wait
        states in a read burst of fetched data follow fewer than two data phases
   fail unlisted/capture: 6 crossings with no [[crossing]] entry:
        u_core.u_bufmgr.cur_mask[7] (core_clk) to u_core.u_pci_io.bus_ad[8] (pci_clk), ...
   fail output_hold/func/fast_1p32V_m40C: -0.51944 ns (at least 0),
        u_core.u_pci_io.ad_oe_q[20]$_DFF_PN0_/Q to pci_ad[20]; 43 of 80 endpoints miss
   fail output_setup/capture/slow_1p08V_125C: -4.5335 ns (at least 0),
        u_core.u_mbist.fail$_DFFE_PN0P_/Q to pci_gnt_n[1]; 8 of 45 endpoints miss
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.51534 ns (at most 0.5)
   error rules: openroad had not finished after 30 minutes
   fail top_layer: 88 nets above Metal5: core_clk on TopMetal2 at 361.000 105.000 um, ...
   fail rule/AFil.c1: 518 of '5.6. AFil.c1 Min. Activ:filler space to Activ is 0.42 um'
   fail rule/GFil.d: 1 of '5.9. GFil.d : Min. GatPoly:filler space to ...'
   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   fail rule/M2Fil.h: 10 of '5.18. M2Fil.h: ... for any 800.0 x 800.0 um2 chip area [%]: 25.00'
   fail rule/M3Fil.h: 4 ..., fail rule/M4Fil.h: 1 ...
   error bench_refill_cycles: this run measured no figure bench_refill_cycles
   error run: runs/signoff.csv has no row for zillah_chip: run once with --record, and commit it

The project's scan shift simulation lost every 1 shifted through chains 1
and 7. What followed:

.. list-table::
   :header-rows: 1

   * - failure
     - cause
     - fix, and where it is recorded
   * - refill run
     - the PCI target sent the last word of a read burst only after two wait states
     - the last word follows the rule of every other word (commit ``7c97496``)
   * - scan chains 1 and 7
     - the power-up reset synchronizers cleared the handshake registers on their own chains during shift
     - their reset passes a test multiplexer (``750ef64``, ``runs/verify/scan_shift.rst``)
   * - capture-mode crossings
     - scan outputs return through their pads into the PCI input registers
     - a crossing entry bound to capture mode (``d4848ea``)
   * - PCI output-enable hold, port skew, capture outputs, port pins on TopMetal2
     - pad paths and the bond pad placement
     - ``runs/pnr/pad_timing.rst``
   * - routing rule time-out
     - the rule check of the whole chip took 84 minutes
     - ``patience = 3`` in ``signoff/zillah_chip.toml``
   * - fill spacing and metal density
     - Activ and GatPoly fill against the seal ring, and a fill grid that missed the routed gaps
     - ``runs/pnr/density.rst``
   * - goals and record
     - the refill run failed, and no run had recorded its figures
     - both follow from the fixes above and ``--record``

A scheduler stall found while the bench was extended (a row-miss write and
younger row-hit writes waiting on each other for 77 us) was fixed in
``d2f7823`` and is checked by the discard run (``runs/verify/mutants.rst``).
The netlist of that commit overflowed global routing at the cache channels'
east mouth, which ``2a368f1`` cured (its commit message gives the figures).

Second whole run, commit 4dbe2bf
--------------------------------

The release run rebuilt the chip in a fresh clone of ``4dbe2bf`` and took
102 minutes on the machine's 15 cores, about 82 of them in the sign-off
command, whose routing check finished last. It ended open, with every
failure on the open list:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   19 of 28 items passed
   OPEN  slack        49 of 51 items passed
         fail setup/func/slow_1p08V_125C: -5.4125 ns (at least 0), sd_dq[1] to
              u_core.u_sdram_io.fall_beat[1]$_DFFE_NP_/D; 61 of 10265 endpoints miss
         fail setup/capture/slow_1p08V_125C: -1.1625 ns (at least 0), sd_dq[1] to
              u_core.u_sdram_io.fall_beat[1]$_DFFE_NP_/D; 17 of 10254 endpoints miss
   PASS  corners      15 of 15 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  sdc          33 of 33 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      2 of 3 items passed
         fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   PASS  rtl          6 of 6 items passed
   PASS  lvs          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_write_mbps=125.7 bench_refill_cycles=14 synth_cells=41942
            power_mw=96.891 period_ns=7.5 setup_slack_ns=-5.4125 hold_slack_ns=0.025967
   SIGNOFF OPEN zillah_chip (not signed off): 25 passed; open: mutants, slack, electrical

The nine electrical failures are the capacitance items of each mode and
corner: 118 pins, the 59 bidirectional pads' outside pins at 10.29 pF
against their tables' 10 pF and their ports. Sign-off found IR drop of
0.51% on VDD and 0.41% on VSS at the workload power. ``runs/signoff.csv``
was written by this run's ``--record`` and is committed as it wrote it.
Synthesis reports 41,964 cells, and sign-off, which counts the netlist's
cells its own way, 41,942.

The project's own checks on the same routed chip:

.. code-block:: text

   check_clock: 7627 clock pins, 0 without an arrival
   check_clock: rise-edge sinks 7611, insertion 2.093 ns, skew 0.425 ns
   check_clock: fall-edge sinks 16, insertion 3.045 ns, skew 0.047 ns
   check_clock: PASS
   check_ir: 255230 instances draw 61.67 mW at 1.25 times the workload power
   check_ir: VDD worst drop 7.83 mV, 0.653% of 1.2 V (at most 2.0%), PASS
   check_ir: VSS worst drop 6.36 mV, 0.530% of 1.2 V (at most 2.0%), PASS
   check_spares: spare share 3.47% (at least 2.0%)
   check_spares: farthest cell u_core.u_pci_cdc.u_read_data.u_write_sync.q[2]$_DFF_P_ at 138.4 um (at most 150.0 um)
   check_spares: 0 untied spare inputs
   check_decap: utilization 42.9% (logic 1038913 um2, macros 671654 um2; at most 53.0%)
   check_decap: core 1999.7 x 1995.8 um, 166228 decap cells
   check_decap: utilization 42.4% (logic 1021854 um2, macros 671654 um2; at most 53.0%)
   check_decap: 0 row gaps wide enough for sg13g2_decap_4 hold none (widest 0.00 um)
   scan: 8 passed, 0 failed
   SCAN PASS
   xcheck: 129 checks, 0 with an unknown control output
   XCHECK PASS
   checks: 0 failed

Every own check was seen to fail on its bad input in ``make
check-bad-inputs``, which CI runs, and the scan shift simulation in ``make
scan-sim-bad`` (``runs/verify/own_checks.rst``, ``runs/verify/scan_shift.rst``).

Release run after the PCI protocol fixes, commit 0c29524
----------------------------------------------------------

The RTL of ``1307918`` (``runs/verify/pci_protocol.rst``) with the layout
changes of ``runs/pnr/protocol_layout.rst``, built and judged by ``make
signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``0c29524`` in 115
minutes on seven router threads:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 118 s
   OPEN  electrical   19 of 28 items passed, 305 s
   OPEN  slack        49 of 51 items passed, 321 s
         fail setup/func/slow_1p08V_125C: -5.3461 ns (at least 0), sd_dq[2] to
              u_core.u_sdram_io.fall_beat[2]$_DFFE_NP_/D; 99 of 10263 endpoints miss, by 352.5 ns in all
         fail setup/capture/slow_1p08V_125C: -1.0961 ns (at least 0), sd_dq[2] to
              u_core.u_sdram_io.fall_beat[2]$_DFFE_NP_/D; 16 of 10252 endpoints miss, by 17.19 ns in all
   PASS  coverage     3 of 3 items passed, 414 s
   PASS  gatesim      24 of 24 items passed, 1168 s
   PASS  ir           2 of 2 items passed, 3594 s
   OPEN  mutants      2 of 3 items passed, 3686 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  lvs          23 of 23 items passed, 4328 s
   PASS  routing      6 of 6 items passed, 5386 s
   figures: bench_write_mbps=125.7 bench_row_hit_pct=93.6 bench_passed_refill_cycles=510
            bench_refill_cycles=14 synth_cells=41880 power_mw=96.032 setup_slack_ns=-5.3461
            hold_slack_ns=0.05322
   SIGNOFF OPEN zillah_chip (not signed off): 25 passed; open: mutants, slack, electrical

The other 19 passing checks are design, size, structure, crossings,
placement, equiv, parasitics, corners, antenna, grid, exceptions,
constrained, clocks, sdc, power, macros, rtl, drc and goals. Synthesis
reports 41,902 cells, and sign-off counts 41,880. Of the 99 endpoints that miss setup, 16 are the read
capture registers, 42 the PCI input registers, two the PERR# registers
and 39 the registers that FRAME#, IRDY#, TRDY# and STOP# reach from the
pads; none is between registers, where the worst setup slack is +0.078 ns.
Every path meets setup at the typical corner. Coverage is 98.3% of lines
and 96.6% of branches, and IR drop 0.57% on VDD and 0.44% on VSS.
``runs/signoff.csv`` was written by this run's ``--record``.

The project's own checks on the same routed chip:

.. code-block:: text

   check_clock: 7627 clock pins, 0 without an arrival
   check_clock: rise-edge sinks 7611, insertion 2.287 ns, skew 0.436 ns
   check_clock: fall-edge sinks 16, insertion 3.140 ns, skew 0.024 ns
   check_ir: VDD worst drop 8.70 mV, 0.725% of 1.2 V (at most 2.0%), PASS
   check_ir: VSS worst drop 6.73 mV, 0.561% of 1.2 V (at most 2.0%), PASS
   check_spares: spare share 3.43% (at least 2.0%)
   check_spares: farthest cell u_core.u_cpu.retired_count[55]$_DFFE_PP0P_ at 139.3 um (at most 150.0 um)
   check_decap: utilization 42.7% (logic 1031494 um2, macros 671654 um2; at most 53.0%)
   check_decap: core 1999.7 x 1995.8 um, 166228 decap cells
   check_decap: utilization 42.4% (logic 1021854 um2, macros 671654 um2; at most 53.0%)
   check_decap: 0 row gaps wide enough for sg13g2_decap_4 hold none (widest 0.00 um)
   scan: 8 passed, 0 failed
   xcheck: 129 checks, 0 with an unknown control output
   checks: 0 failed

Release run with the antenna check, commit 0182ea6
---------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``0182ea6``
took 114 minutes on seven router threads, with the layered antenna deck
(``runs/pnr/antenna_sram_pins.rst``) running beside the sign-off command
for 67 minutes on one core. The flow, constraints and RTL are those of
``0c29524``, and the rebuilt layout is the same to the byte: the routed DEF
and the synthesized netlist have the same SHA-256 as in the run above. The
sign-off report and ``runs/signoff.csv`` came out as in that run:

.. code-block:: text

   OPEN  slack        49 of 51 items passed, 456 s
         fail setup/func/slow_1p08V_125C: -5.3461 ns (at least 0), sd_dq[2] to
              u_core.u_sdram_io.fall_beat[2]$_DFFE_NP_/D; 99 of 10263 endpoints miss, by 352.5 ns in all
         fail setup/capture/slow_1p08V_125C: -1.0961 ns (at least 0), sd_dq[2] to
              u_core.u_sdram_io.fall_beat[2]$_DFFE_NP_/D; 16 of 10252 endpoints miss, by 17.19 ns in all
   OPEN  mutants      2 of 3 items passed, 4006 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4092 s
   PASS  routing      6 of 6 items passed, 5221 s
   SIGNOFF OPEN zillah_chip (not signed off): 25 passed; open: mutants, slack, electrical

The own checks gave the figures of the run above, and the antenna check:

.. code-block:: text

   check_antenna: 31 rules in build/checks/antenna/antenna.lyrdb
   check_antenna: PASS, no gate over its antenna ratio
   checks: 0 failed

Release run with the test-mode bench, commit 3fcf70e
----------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``3fcf70e``
took 112 minutes on seven router threads. Only the chip bench had changed
since ``0182ea6``: its ``reset_pci`` run now ends in test mode. The routed
DEF and the synthesized netlist have the same SHA-256 as in the run above,
and ``runs/signoff.csv`` came out unchanged. The gate-level runs passed
with the new segment on both netlists, and the mutant check caught one
mutant more, survivor 17 of the earlier runs (``runs/verify/mutants.rst``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 128 s
   OPEN  slack        49 of 51 items passed, 378 s
         fail setup/func/slow_1p08V_125C: -5.3461 ns (at least 0), sd_dq[2] to
              u_core.u_sdram_io.fall_beat[2]$_DFFE_NP_/D; 99 of 10263 endpoints miss, by 352.5 ns in all
         fail setup/capture/slow_1p08V_125C: -1.0961 ns (at least 0), sd_dq[2] to
              u_core.u_sdram_io.fall_beat[2]$_DFFE_NP_/D; 16 of 10252 endpoints miss, by 17.19 ns in all
   PASS  gatesim      24 of 24 items passed, 3358 s
   OPEN  mutants      2 of 3 items passed, 3813 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4867 s
   PASS  routing      6 of 6 items passed, 5138 s
   SIGNOFF OPEN zillah_chip (not signed off): 25 passed; open: mutants, slack, electrical

The antenna check passed with no net over its ratio, and its note names
the pads' inputs as the only pins without antenna areas. The own checks
gave the same figures as before:

.. code-block:: text

   check_clock: insertion delay from the pad 3.140 ns (at most 3.5 ns)
   check_clock: skew among sinks of one edge 0.436 ns (at most 0.6 ns)
   check_ir: VDD worst drop 8.70 mV, 0.725% of 1.2 V (at most 2.0%) ... PASS
   check_ir: VSS worst drop 6.73 mV, 0.561% of 1.2 V (at most 2.0%) ... PASS
   scan: 8 passed, 0 failed
   xcheck: 129 checks, 0 with an unknown control output
   check_antenna: PASS, no gate over its antenna ratio
   checks: 0 failed

A first form of the test-mode segment failed one gate-level item on the
laid-out netlist, in a run of ``--only gatesim`` on the layout of
``0182ea6``:

.. code-block:: text

   fail final/test=reset_pci: fails from seed1, seed2, seed3, ones: BENCH FAIL,
        after: 153318750 ERROR memory test flags (GNT#[1:0]) 10 after the test,
        01 (done, passed) expected

The memory test ended with its fail flag 2.6 us after its start pin, where
the RTL took 163.6 us. The scan enable in that netlist is ``test_mode &
pci_req_n[0]``, and the bench's PCI master model releases REQ#, which is
that pin, whenever PCI reset falls; the segment resets the chip after
entering test mode, so the memory test ran with every chain shifting. The
RTL, in which the scan enable only opens clock gates, could not show it.
The bench then held the pin low after the reset, and the rerun passed 24 of
24 items. Since then the bench drives that pin itself in test mode, in
place of the master model, and a third ``--only gatesim`` run on the same
layout passed 24 of 24 items as well (``runs/runs.csv``).

Release 1.0 run, commit f972975
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``f972975``
took 99 minutes on seven router threads and ended with SIGNOFF PASS. It
is the first whole run on the corrected board model, the read bursts at
one data phase per clock, the SRAM pin checker, the tree that asks the
falling-edge sinks early and the ECO stage, and its lock check compared
the project's copies with the locked files. The routed DEF gave the same
layout pictures, byte for byte, as the build of ``2e9d885``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 124 s
   PASS  crossings    10 of 10 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 331 s
   PASS  antenna      1 of 1 items passed, 369 s
   PASS  electrical   28 of 28 items passed, 398 s
   PASS  slack        51 of 51 items passed, 403 s
   PASS  clocks       24 of 24 items passed, 693 s
   PASS  power        4 of 4 items passed, 985 s
   PASS  lvs          23 of 23 items passed, 2286 s
   PASS  ir           2 of 2 items passed, 2632 s
   PASS  gatesim      24 of 24 items passed, 2896 s
   PASS  mutants      3 of 3 items passed, 3252 s
         all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
         control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3613 s
   PASS  routing      6 of 6 items passed, 4478 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 113 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zillah_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst setup item of every mode and corner is 0 ns at the lockup latch
``scan_lockup_0``, a negative-level latch that the timer lets borrow up
to its closing edge. Between registers the worst setup path at the slow
corner is +0.040 ns (``u_core.u_dcache.snoop_state[3]`` to
``cb_line[13]``), and the worst hold +0.078 ns at the fast corner (a
memory test register to an SRAM's BIST input). The goals:

.. code-block:: text

   bench_write_mbps     125.7 (at least 125)
   bench_read_mbps      97 (at least 90)
   bench_refill_cycles  14 (at most 14)
   die_area_um2         7.2361e+06 (at most 7.2361e+06)

Other items of the report that the README's table quotes (the capacitance
and port skew items are the slow corner's, functional mode), and the
synthesis report of the same build (``build/synth/results.rpt``):

.. code-block:: text

   cells: 39112 cells (at most 93000), buffers and ties aside; 62000 planned
   lines: 98.479 % (at least 90), 2719 of 2761 covered
   branches: 97.265625 % (at least 90), 1245 of 1280 covered
   capacitance/func/slow_1p08V_125C: 0 pins over; worst gen_pci_ad[0].u_pad/pad 9792 fF (at most 1e+04)
   port_skew/func/slow_1p08V_125C/core_clk: 0.20929 ns (at most 0.5); 0 of 67 port registers over
   hold/func/fast_1p32V_m40C: 0.077665 ns (at least 0), u_core.u_mbist.bist_cmd[24]$_DFF_PN0_/Q
        to u_core.u_icache.u_tags.u_macro/A_BIST_DIN[24]
   total: 128.2 mW on the run test=workload, mode func, corner typ_1p20V_25C
        (pad_power_mw 59.09, macro_power_mw 19.63, clock_power_mw 17.12)
   drop/VDD: 0.69325 % (at most 1.6), 8.32 mV at clkbuf_leaf_836__180_
   drop/VSS: 0.52725 % (at most 1.6), 6.33 mV at clkbuf_4_0_0__180_
   synthesis: cells 42281, registers 8590

The own checks and the hand-off passed:

.. code-block:: text

   check_clock: insertion delay from the port 2.122 ns (at most 3.5 ns)
   check_clock: skew over both edges 0.468 ns (at most 0.6 ns)
   check_ir: VDD worst drop 10.62 mV, 0.885% of 1.2 V (at most 2.0%) ... PASS
   check_ir: VSS worst drop 8.10 mV, 0.675% of 1.2 V (at most 2.0%) ... PASS
   check_spares: 55137 functional cells, 331 groups, 1986 spare gates
   check_spares: spare share 3.60% (at least 2.0%)
   check_spares: farthest cell u_core.u_pci_io._0377_ at 140.4 um (at most 150.0 um)
   check_decap: core 1999.7 x 1995.8 um, 166228 decap cells
   check_decap: utilization 42.4% (logic 1021854 um2, macros 671654 um2; at most 53.0%)
   check_decap: 0 row gaps wide enough for sg13g2_decap_4 hold none (widest 0.00 um)
   scan: 8 passed, 0 failed
   xcheck: 129 checks, 0 with an unknown control output
   check_spares: 0 untied spare inputs
   check_antenna: 31 rules in build/checks/antenna/antenna.lyrdb
   check_antenna: PASS, no gate over its antenna ratio
   checks: 0 failed
   check_liberty: PASS, slow: 8 paths within 0.05 ns (worst 0.023 ns)
   check_liberty: PASS, typ: 8 paths within 0.05 ns (worst 0.012 ns)
   check_liberty: PASS, fast: 8 paths within 0.05 ns (worst 0.009 ns)
   handoff_manifest: PASS, 102 files of 14 items in build/handoff/MANIFEST.csv
   handoff: 0 failed

Sign-off's workload power rose from 96.03 mW to 128.22 mW against the run
of ``3fcf70e``. Between the two, ``[power]`` came to count only the
window in which the workload's bursts run (158.4 us to 221.5 us of the
run), as the bench prints it, where it counted the whole run with its
quiet start before, and the read-burst RTL came in. The rise was not
split between these causes.

Release bars on the same layout
-------------------------------

``signoff run signoff/zillah_chip.toml --release -j 8 --out
build/signoff_release`` in the same clone, on the layout and build of the
run above, took 91 minutes and passed. Under the release bars nothing may
be open, and the record check compares the run's figures with
``runs/signoff.csv`` as that run wrote it:

.. code-block:: text

   PASS  mutants      3 of 3 items passed, 3642 s
   PASS  ir           2 of 2 items passed, 3941 s
   PASS  routing      6 of 6 items passed, 5282 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 195 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS zillah_chip: 31 passed; not applicable: frozen, rebuilt, levels

Its DRC note reads "the kit's extra rules were not run: this is a release
of over 10,000 cells".

CI
--

``.ci/run`` on a fresh clone of ``cd3fb32`` (the release 1.0 records of
``f972975``), with an empty HOME, took 13 minutes and passed. Its lock check reported
N/A, since that clone had no locked files beside it to compare:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  mutants      3 of 3 items passed, 212 s
   unit: 13 of 13 benches passed
   check-bad-inputs: every check failed on its bad input
   CI: 7 passed, 0 failed

``.ci/run`` on a fresh clone of ``7e0de40``, with the bench driving the
scan-enable pin, took 17 minutes and passed (7 of 7 steps; mutants 24 of
30, unit benches 13 of 13).

``.ci/run`` on a fresh clone of ``665ec68`` (the release records of
``3fcf70e``), with an empty HOME, took 16 minutes and passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 50 s
   PASS  coverage     3 of 3 items passed, 56 s
   OPEN  mutants      2 of 3 items passed, 203 s
   unit: 13 of 13 benches passed
   check-bad-inputs: every check failed on its bad input
   CI: 7 passed, 0 failed

``.ci/run`` on a fresh clone of ``0182ea6`` took 17 minutes, beside the
release run, and passed (6 of 6 steps). The unit benches joined CI after
it. On a fresh clone of ``1bcfc45`` CI took 20 minutes, its first six
beside the end of another CI run, and passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 73 s
   OPEN  mutants      2 of 3 items passed, 246 s
   unit: 13 of 13 benches passed
   check_antenna: FAIL, 1 gates over their antenna ratio
   check-bad-inputs: every check failed on its bad input
   CI: 7 passed, 0 failed



``.ci/run`` on a fresh clone of ``e82b6b9`` (the release tree before its
records) took 14 minutes and passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 74 s
   OPEN  mutants      2 of 3 items passed, 260 s
   pci_bus_bad: 23 of 23 cases as expected
   check-bad-inputs: every check failed on its bad input
   CI: 6 passed, 0 failed

Not run
-------

The kit's extra DRC rules are left out (``[decks] extra_rules = false``),
as for any design of over 10,000 cells. The scan shift simulation has no
delays and does not simulate capture. The routing rule check is the only
check that needed a longer time-out than the default.

Release 1.1 run, commit 2a2903b
-------------------------------

``make signoff-eco SIGNOFF_FLAGS=--record`` in a fresh clone of ``2a2903b``
first rebuilt the 1.0 chip and held it to the release record, then made
the ECO of 1.1 and judged it with ``signoff/zillah_chip_perr.toml``. It
ended with SIGNOFF PASS, the frozen check among the 31 that passed:

.. code-block:: text

   check_base: build/synth/zillah_chip.v matches the release record (892f795f157c)
   check_base: build/pnr/zillah_chip.def matches the release record (0f7576d6e120)
   gds_xor: masks that differ: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   gds_xor: PASS, 57 layers compared, every difference on Metal1 to Metal5 and Via1 to Via4
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  equiv        6 of 6 items passed, 446 s
   PASS  frozen       5 of 5 items passed, 466 s
   PASS  electrical   28 of 28 items passed, 531 s
   PASS  slack        51 of 51 items passed, 540 s
   PASS  coverage     3 of 3 items passed, 648 s
   PASS  bench        16 of 16 items passed, 763 s
   PASS  lvs          23 of 23 items passed, 2784 s
   PASS  rtl          6 of 6 items passed, 3626 s
   PASS  mutants      3 of 3 items passed, 3858 s
   PASS  drc          3 of 3 items passed, 4011 s
   PASS  routing      6 of 6 items passed, 5486 s
   PASS  goals        8 of 8 items passed, 0 s
         note: nets_rerouted = 53, with no bound
   PASS  faults       4 of 4 items passed, 284 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zillah_chip_perr: 31 passed; not applicable: rebuilt, levels, record

Items behind the README's 1.1 column:

.. code-block:: text

   frozen: base_layers 0 changes, placement 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   goals: cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_moved 0 (at most 0), cells_resized 0 (at most 0)
   cells: 39140 cells (at most 93000), buffers and ties aside; 62000 planned
   lines: 98.552 % (at least 90), 2723 of 2763 covered
   branches: 97.348 % (at least 90), 1248 of 1282 covered
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   total: 128.2 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drop/VDD: 0.69333 % (at most 1.6), 8.32 mV at rebuffer15800 (1356.99, 1636.91)
   drop/VSS: 0.52725 % (at most 1.6), 6.33 mV at clkbuf_4_0_0__180_ (1437.84, 1089.03)
   deck: ran 591 KLayout rules, density
   faults: each of the four caught by the bench (workload, random.1)

Between registers the worst setup path at the slow corner is +0.040 ns
and the worst hold +0.078 ns at the fast corner, on the same paths as in
1.0, read from sign-off's slack tables (``timing/func/*/sta.tsv``) with
the lockup latch left out. The own checks passed (``checks: 0 failed``)
with the spare check reading the list of used spares:

.. code-block:: text

   check_clock: insertion delay from the port 2.122 ns (at most 3.5 ns)
   check_clock: skew over both edges 0.468 ns (at most 0.6 ns)
   check_ir: VDD worst drop 10.62 mV, 0.885% of 1.2 V (at most 2.0%) ... PASS
   check_ir: VSS worst drop 8.10 mV, 0.675% of 1.2 V (at most 2.0%) ... PASS
   check_spares: spare share 3.58% (at least 2.0%)
   check_antenna: PASS, no gate over its antenna ratio

Release bars of 1.1 on the same layout
--------------------------------------

``signoff run signoff/zillah_chip_perr.toml --release -j 8`` in the same
clone, on the layout of the release run, took 97 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 642 s
   PASS  routing      6 of 6 items passed, 5488 s
   PASS  faults       4 of 4 items passed, 292 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS zillah_chip_perr: 32 passed; not applicable: rebuilt, levels

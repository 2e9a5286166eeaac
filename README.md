# Zillah-HBMC

Release 1.0 of Zillah-HBMC, a host bridge and SDRAM controller for
CompactPCI controller boards with its own RV32I processor. A 32-bit 33 MHz
PCI bus (master, target and arbiter), the processor with 4 KB instruction
and write-back data caches, and one x16 SDR SDRAM share four SRAM buffer
banks, and a scheduler reorders SDRAM accesses for row hits. The chip is
laid out flat on IHP SG13G2 inside a 100-pad ring at a 133 MHz core
clock: 57,804 standard cells after layout (decap and fill aside) and ten
SRAMs on a 2.69 mm square die.

<img src="doc/layout_routed.png" alt="Routed chip" width="480">

The routed chip of the release run at commit `f972975`
(`runs/release_1.0.rst`).

**Release 1.0 is signed off.** Its run ended with SIGNOFF PASS from the
`signoff` command, which the project needs installed and whose verdict
alone counts as sign-off: 30 checks passed, and frozen, rebuilt, levels and
record do not apply to this design or run. `signoff/pending` is empty,
and every own check of the routed chip passed (clock insertion and skew
over both edges, IR at 1.25 times the workload power, spare cells, decap,
scan shift through every chain, the four-state check and the layered
antenna check). On the same layout, `signoff run --release` (the release
bars, under which nothing may be open) also ended with SIGNOFF PASS: 31
checks passed, the recorded figures among them, each within 2% of
`runs/signoff.csv`.

What the verdict leaves out is listed under Open below and in
`doc/integration.rst`.

The RTL was frozen at commit `d2f7823`. From there on, an RTL change names
in its commit message the report, review or failing test that calls for
it: the PCI target's phase rules (`618de1f`, `1307918`, findings 3.1 to
3.3 of `doc/design_review.rst`) and the read bursts at one data phase per
clock with Memory Read Multiple streaming (`df3deac` to `6570bed`,
finding 4.2). The chip is one level, so sign-off's timing of the routed
chip is its flat timing.

## Targets and results

Every figure below comes from the release run: `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit `f972975`, which
rebuilt the chip from the RTL to the merged GDS, ran the sign-off command
on every check, mode and corner, then the project's own checks and the
hand-off. The unit bench row comes from `make unit` in the same clone after the run.
`runs/signoff.rst` holds excerpts of its report, and `runs/signoff.csv` the
figures that it recorded.

| target | limit | measured | status |
| --- | --- | --- | --- |
| posted-write throughput at the SDRAM pins (`bench_write_mbps`) | at least 125 MB/s | 125.7 MB/s | met |
| prefetched reads at the PCI pins, Memory Read Multiple bursts of 64 phases (`bench_read_mbps`) | at least 90 MB/s | 97.0 MB/s (55 MB/s beside posted writes and processor misses, no limit) | met |
| row-hit refill, miss request to word at the processor (`bench_refill_cycles`) | at most 14 cycles | 14 | met |
| refill passed over by posted row hits (`bench_passed_refill_cycles`) | at most 782 cycles (derived in the bench) | 496 | met |
| testbench runs on the RTL, with the PCI protocol checker and the SRAM pin checker | 12 of 12 | 12 of 12 | met |
| SRAM clock edges in the idle window (`bench_idle_sram_clocks`) | none | 0 | met |
| unit benches (`make unit`) | 13 of 13 | 13 of 13 | met |
| gate-level runs, synthesized and final netlist | all, from four starts | 24 of 24 items | met |
| line and branch coverage | at least 90% | 98.5% and 97.3% | met |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | met |
| faults planted in the buffer manager, which the mutant draw leaves out | each fails the bench | 4 of 4 | met |
| standard cells after synthesis | about 31,000 (estimate) | 42,281 (queue depth 4; sign-off counts 42,259) | 36% over the estimate, reported |
| cells, buffers and ties aside (sign-off's size check) | 62,000 planned in the locked limits; the check allows 93,000 | 39,112 | met |
| die area | at most 7,236,100 um2 | 7,236,100 um2 (2,690 um square) | met |
| core clock insertion from the pad | at most 3.5 ns | 2.122 ns | met |
| core clock skew over every sink, both edges together | at most 0.6 ns | 0.468 ns | met |
| clock arrival at port registers (sign-off) | within 0.5 ns of the mean | 0.209 ns (core_clk, slow) | met |
| spare cells | at least 2%, every cell within 150 um, inputs tied | 3.60% in 331 groups, farthest cell 140.4 um, all tied | met |
| decap in every gap wide enough for one | no gap | 0 gaps, 166,228 decap cells | met |
| core utilization | at most 53% | 42.4% (the ring sets the die) | met |
| setup between registers, every mode and corner | not negative | +0.040 ns (slow); 0 ns at the scan lockup latch, which borrows | met |
| hold, every mode and corner | not negative | +0.078 ns (fast) | met |
| pad windows, setup at slow and hold at fast | not negative | SDRAM read capture +2.59 / +2.53 ns, PCI inputs +2.96 / +0.07 ns, FRAME#, IRDY#, TRDY#, STOP# +0.93 / +0.37 ns, PCI outputs +1.24 / +0.21 ns | met |
| port loads within the pads' tables (sign-off electrical) | 10 pF | 9.79 pF at the bidirectional pads (9.5 pF of board) | met |
| equivalence of the final netlist with the synthesized netlist and the RTL | proved | proved with test_mode at 0 | met |
| clock-domain crossings | every crossing listed | 10 of 10 items | met |
| router violations, antennas, routing layers | none, signals on Metal5 and below | 0, 0, met | met |
| antennas on the final GDS, diodes counted per layer (own check) | no gate over its ratio | none in 31 rules | met |
| DRC on the final GDS with seal ring and fill | clean | 0 violations, density rules included (3 of 3 items) | met |
| LVS on the final GDS | clean | 23 of 23 items | met |
| workload power, typical corner (sign-off) | none | 128.2 mW, 59.1 mW of it in the pads | reported |
| static IR drop at the workload power (sign-off) | at most 1.6% per rail | VDD 0.69%, VSS 0.53% | met |
| static IR drop at 1.25 times the workload power (own check) | at most 2% per rail | VDD 0.89%, VSS 0.68% | met |
| scan shift through every chain (own check) | 8 chains | 8 of 8 chains shift 600 bits on the routed netlist, lengths as laid out | met |
| no control output unknown after reset (own check) | none | 129 checks, none unknown | met |

## Open

- The mutant draw leaves out the buffer manager. The sign-off command's
  harness writes one store of that module as a part-select with a negative
  base, which its simulator reads as zeros, so every run fails with no
  mutant on (seen in five trials with signoff 1.6d and earlier,
  `runs/verify/mutants.rst`). The module stands under `[[mutants.keep]]`
  with a reason that starts with "tool:", and four planted faults
  (`[[fault]]` in `signoff/zillah_chip.toml`) stand in: each fails the
  bench (`runs/verify/bufmgr_faults.rst`).
- Mutant survivors 2 and 20 are not caught at chip level: 2 acts only in
  an order of events that no chip-level run has reached, and 20 removes
  a guard that no reset state reaches. Control survivors 100 and 102 are
  caught only by the unit benches, which sign-off does not run.
- The kit's extra DRC rules were not run (`[decks] extra_rules = false`).
- Sign-off's extraction reads up to 0.45 ns less setup slack than the
  flow's on the data cache's snoop paths, which is why the ECO stage
  aims at 0.5 ns; between registers +0.040 ns is left at sign-off.
- The order of VDD and IOVDD at power-up has not been analysed.
- `make lint` fails on warnings in the RTL and the kit's models
  (`tools/README.rst`).

## Hand-off

`make signoff` ends with `make handoff`, which collects every item that
chip integration and the board team take from one run into
`build/handoff/`, reads each one back with a tool other than the one that
wrote it, and lists them with their SHA-256 in `build/handoff/MANIFEST.csv`.
`doc/integration.rst` explains them; `runs/release_1.0.rst` gives the
checksums of release 1.0.

| item | path under `build/handoff/` |
| --- | --- |
| merged GDS with seal ring and fill, the one that sign-off judged | `zillah_chip.gds` |
| pad coordinates: every signal and supply pad with its port, cell, edge, slot and bond pad centre | `zillah_chip.pads.csv` |
| spare-cell map and its picture | `zillah_chip.spares.csv`, `zillah_chip.spares.png` |
| final netlist, the one that equivalence proved | `zillah_chip.v` |
| abstract and a timing view of the ports for each corner | `views/zillah_chip.lef`, `views/zillah_chip_{slow,typ,fast}.lib` |
| parasitics of each extraction corner | `spef/zillah_chip.{slow,typ,fast}.spef` |
| constraints of each mode | `sdc/zillah_chip.{func,shift,capture,common}.sdc` |
| sign-off timing reports of every mode and corner | `timing/` |
| IR reports at the workload power (sign-off) and at 1.25 times it (own check) | `ir/signoff/`, `ir/checks/` |
| sign-off report with its verdict and the checksum of every input | `report.json` |

## Building

You need the `signoff` command (the project's sign-off: only its SIGNOFF
PASS counts), the IHP SG13G2 PDK in `$PDK_ROOT` and the tools listed in
`tools/README.rst`, which also says which tool runs each step.
`build/` may be a link to a folder of your own; everything is rebuilt
from the committed files.

| command | what it does |
| --- | --- |
| `make bench` | the thirteen testbench runs on the RTL |
| `make unit` | the thirteen unit benches in `tb/unit` |
| `make xcheck` | the four-state check after reset |
| `make synth` | synthesis at the slow corner, with cell counts by unit |
| `make pnr-place` | floorplan, pads, macros, power grid, scan, spares and placement |
| `make pnr-gds` | clock trees, routing, the timing ECO on the routed chip, decap and fill, and the merged GDS |
| `make signoff` | the whole flow, the sign-off run, the project's own checks and the hand-off |
| `make checks` | the own checks of the routed chip: clock insertion and skew over both edges, IR at 1.25 times the workload power, spare cells, decap, scan shift, four states, antennas on the GDS |
| `make handoff` | the hand-off items of the last run, each read back |
| `make check-bad-inputs`, `make handoff-bad-inputs` | each own check and read-back on its deliberate bad input, which it must fail |
| `make model` | the protocol models (outside CI) |
| `.ci/run` | what CI runs: lock, design, bench, coverage and mutant checks, the unit benches, the flow through placement and its checks |

## Documents

- `doc/plan.rst`: the specification, with the derived sizes and margins.
- `doc/interface.rst`: pins, registers, reset behaviour and ordering.
- `doc/integration.rst`: notes for the board and system designers: pads, board, clocks, test, power, ECOs and open items.
- `doc/pinout.rst`: every pad with its slot and bond pad centre.
- `doc/units.rst`: the signals between the units.
- `doc/models.rst`: the protocol models and what they found.
- `doc/design_review.rst`: the plan review's findings, those of closure, and what covers them.
- `runs/`: the table of runs (`runs/runs.csv`), the release record (`runs/release_1.0.rst`) and a record of each run that decided something.

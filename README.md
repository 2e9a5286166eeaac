# Zillah-HBMC

Release 1.1 of Zillah-HBMC, a host bridge and SDRAM controller for
CompactPCI controller boards with its own RV32I processor. A 32-bit 33 MHz
PCI bus (master, target and arbiter), the processor with 4 KB instruction
and write-back data caches, and one x16 SDR SDRAM share four SRAM buffer
banks, and a scheduler reorders SDRAM accesses for row hits. The chip is
laid out flat on IHP SG13G2 inside a 100-pad ring at a 133 MHz core
clock: 57,804 standard cells after layout (decap and fill aside) and ten
SRAMs on a 2.69 mm square die.

Release 1.1 is a metal-only stepping of release 1.0. It records PERR#
from the target of the bridge's own writes in STATUS.PARITY_ERROR, which
1.0 ignores, and its ID register reads 0x5A48_0002. Fourteen spare cells
that 1.0 placed were wired in, so 1.1 needs new masks for Metal1 to
Metal5 and Via1 to Via4 alone (`eco/perr/README.rst`).

<img src="doc/layout_routed.png" alt="Routed chip" width="480">

The routed chip of the release 1.0 run at commit `f972975`
(`runs/release_1.0.rst`). Release 1.1 has the same cells in the same
places, and its rewired nets do not show at this scale.
`doc/spares_1_1.png`, the spare map that `scripts/spare_map.py` drew in
the hand-off of the 1.1 release run, marks the spare groups in red and the
spare cells that 1.1 used in green.

**Releases 1.0 and 1.1 are signed off.** Each release run ended with
SIGNOFF PASS from the `signoff` command, which the project needs
installed and whose verdict alone counts as sign-off. For 1.0, 30 checks
passed (frozen, rebuilt, levels and record do not apply). For 1.1, 31
passed, frozen among them: against the 1.0 routed DEF, no cell was added,
removed, moved or resized, and every layer below Metal1 is unchanged
(rebuilt, levels and record do not apply). `signoff/pending` is empty,
and every own check of both routed chips passed (clock insertion and
skew over both edges, IR at 1.25 times the workload power, spare cells,
decap, scan shift through every chain, the four-state check and the
layered antenna check). On each layout, `signoff run --release` (the
release bars, under which nothing may be open) also ended with SIGNOFF
PASS: 31 checks for 1.0 and 32 for 1.1, the recorded figures among them,
each within 2% of `runs/signoff.csv`.

What the verdicts leave out is listed under Open below and in
`doc/integration.rst`.

The RTL was frozen at commit `d2f7823`. From there on, an RTL change names
in its commit message the report, review or failing test that calls for
it: the PCI target's phase rules (`618de1f`, `1307918`, findings 3.1 to
3.3 of `doc/design_review.rst`) and the read bursts at one data phase per
clock with Memory Read Multiple streaming (`df3deac` to `6570bed`,
finding 4.2). After release 1.0, `rtl/` and `tb/` stay as 1.0 was signed
off, and the change of 1.1 (finding 5.1) is a set of patches in
`eco/perr/` that make applies to a copy. The chip is one level, so
sign-off's timing of the routed chip is its flat timing.

## Targets and results

The 1.0 column comes from the release run of 1.0: `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit `f972975`, which
rebuilt the chip from the RTL to the merged GDS, ran the sign-off command
on every check, mode and corner, then the project's own checks and the
hand-off. The 1.1 column comes from the release run of 1.1: `make
signoff-eco SIGNOFF_FLAGS=--record` in a fresh clone of commit `2a2903b`,
which rebuilt 1.0 and held it to its record, made the ECO and ran the
sign-off command on `signoff/zillah_chip_perr.toml`, the own checks and
the hand-off on the 1.1 layout. The unit bench rows come from `make unit`
in the 1.0 clone after its run and from CI on `f6c2bdb` for the patched
copy. `runs/signoff.rst`, `runs/release_1.0.rst` and
`runs/release_1.1.rst` hold excerpts of the reports, and
`runs/signoff.csv` the figures that the runs recorded.

| target | limit | 1.0 | 1.1 | status |
| --- | --- | --- | --- | --- |
| posted-write throughput at the SDRAM pins (`bench_write_mbps`) | at least 125 MB/s | 125.7 MB/s | 125.7 MB/s | met |
| prefetched reads at the PCI pins, Memory Read Multiple bursts of 64 phases (`bench_read_mbps`) | at least 90 MB/s | 97.0 MB/s (55 beside posted writes and processor misses, no limit) | 97.0 MB/s (55) | met |
| row-hit refill, miss request to word at the processor (`bench_refill_cycles`) | at most 14 cycles | 14 | 14 | met |
| refill passed over by posted row hits (`bench_passed_refill_cycles`) | at most 782 cycles (derived in the bench) | 496 | 496 | met |
| testbench runs on the RTL, with the PCI protocol checker and the SRAM pin checker | 12 of 12 | 12 of 12 | 12 of 12, the PERR# cases run after `errors` | met |
| SRAM clock edges in the idle window (`bench_idle_sram_clocks`) | none | 0 | 0 | met |
| unit benches (`make unit`) | 13 of 13 | 13 of 13 | 13 of 13 | met |
| PCI bus checker on legal and bad sequences | every case as expected | 28 of 28 | 46 of 46, 18 of them PERR# | met |
| gate-level runs, synthesized and final netlist | all, from four starts | 24 of 24 items | 24 of 24 items | met |
| line and branch coverage | at least 90% | 98.5% and 97.3% | 98.6% and 97.3% | met |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | met |
| faults planted in the buffer manager, which the mutant draw leaves out | each fails the bench | 4 of 4 | 4 of 4 | met |
| lint of the core (`make lint`) | no warning but the waived ones, each with its reason | failed at the release; passes with the waivers of `bd16cdd` | passes | met |
| standard cells after synthesis | about 31,000 (estimate) | 42,281 (sign-off counts 42,259) | 42,309 in the reference synthesis (sign-off counts 42,287); the layout is 1.0's | 36% over the estimate, reported |
| cells, buffers and ties aside (sign-off's size check) | 62,000 planned in the locked limits; the check allows 93,000 | 39,112 | 39,140 | met |
| cells added, removed, moved or resized against the 1.0 routed DEF (frozen) | none | | 0, 0, 0, 0; 53 nets rerouted | met |
| layers that differ from the 1.0 GDS | Metal1 to Metal5 and Via1 to Via4 only | | the nine of them | met |
| die area | at most 7,236,100 um2 | 7,236,100 um2 (2,690 um square) | the same | met |
| core clock insertion from the pad | at most 3.5 ns | 2.122 ns | 2.122 ns | met |
| core clock skew over every sink, both edges together | at most 0.6 ns | 0.468 ns | 0.468 ns | met |
| clock arrival at port registers (sign-off) | within 0.5 ns of the mean | 0.209 ns (core_clk, slow) | 0.209 ns | met |
| spare cells | at least 2%, every cell within 150 um, inputs tied | 3.60% in 331 groups, farthest cell 140.4 um, all tied | 14 used; 3.58% left, farthest cell 140.4 um, the unused all tied | met |
| decap in every gap wide enough for one | no gap | 0 gaps, 166,228 decap cells | the same | met |
| core utilization | at most 53% | 42.4% (the ring sets the die) | 42.4% | met |
| setup between registers, every mode and corner | not negative | +0.040 ns (slow); 0 ns at the scan lockup latch, which borrows | +0.040 ns; 0 ns at the lockup latch | met |
| hold, every mode and corner | not negative | +0.078 ns (fast) | +0.078 ns | met |
| pad windows, setup at slow and hold at fast | not negative | SDRAM read capture +2.59 / +2.53 ns, PCI inputs +2.96 / +0.07 ns, FRAME#, IRDY#, TRDY#, STOP# +0.93 / +0.37 ns, PCI outputs +1.24 / +0.21 ns | the same within 0.01 ns; PERR# to the parity event +2.24 / +0.35 ns | met |
| port loads within the pads' tables (sign-off electrical) | 10 pF | 9.79 pF at the bidirectional pads (9.5 pF of board) | the same | met |
| equivalence of the final netlist with the synthesized netlist and the RTL | proved | proved with test_mode at 0 | proved against the patched synthesis and RTL | met |
| clock-domain crossings | every crossing listed | 10 of 10 items | 10 of 10 items | met |
| router violations, antennas, routing layers | none, signals on Metal5 and below | 0, 0, met | 0, 0, met | met |
| antennas on the final GDS, diodes counted per layer (own check) | no gate over its ratio | none in 31 rules | none in 31 rules | met |
| DRC on the final GDS with seal ring and fill | clean | 0 violations, density rules included (3 of 3 items) | the same | met |
| LVS on the final GDS | clean | 23 of 23 items | 23 of 23 items | met |
| workload power, typical corner (sign-off) | none | 128.2 mW, 59.1 mW of it in the pads | 128.2 mW | reported |
| static IR drop at the workload power (sign-off) | at most 1.6% per rail | VDD 0.69%, VSS 0.53% | VDD 0.69%, VSS 0.53% | met |
| static IR drop at 1.25 times the workload power (own check) | at most 2% per rail | VDD 0.89%, VSS 0.68% | VDD 0.89%, VSS 0.68% | met |
| scan shift through every chain (own check) | 8 chains | 8 of 8 chains shift 600 bits on the routed netlist, lengths as laid out | 8 of 8 | met |
| no control output unknown after reset (own check) | none | 129 checks, none unknown | 129 checks, none unknown | met |

## Open

- The mutant draw leaves out the buffer manager. The sign-off command's
  harness writes one store of that module as a part-select with a negative
  base, which its simulator reads as zeros, so every run fails with no
  mutant on (seen in six trials with signoff 1.6d and earlier, the last on
  the 1.1 work, `runs/verify/mutants.rst`). The module stands under
  `[[mutants.keep]]` with a reason that starts with "tool:", and four
  planted faults (`[[fault]]` in both configurations) stand in: each fails
  the bench (`runs/verify/bufmgr_faults.rst`).
- Mutant survivors 2 and 20 are not caught at chip level: 2 acts only in
  an order of events that no chip-level run has reached, and 20 removes
  a guard that no reset state reaches. Control survivors 100 and 102 are
  caught only by the unit benches, which sign-off does not run. The draw
  of 1.1 is the same as 1.0's and lands on none of the new RTL lines, which
  hand-made changes of the window tested instead (`eco/perr/README.rst`).
- The kit's extra DRC rules were not run (`[decks] extra_rules = false`).
- Sign-off's extraction reads up to 0.45 ns less setup slack than the
  flow's on the data cache's snoop paths, which is why the ECO stage
  aims at 0.5 ns; between registers +0.040 ns is left at sign-off.
- The order of VDD and IOVDD at power-up has not been analysed.
- `make signoff` (release 1.0) was not run again on the 1.1 commit. The
  1.1 run rebuilt the 1.0 netlist and DEF with the recorded checksums, and
  its 1.0 GDS equals 1.0's on every layer.
- A PCI reset that lands inside the PERR# window, and PERR# asserted
  during reset, are not tested.

## Hand-off

`make signoff` ends with `make handoff`, which collects every item that
chip integration and the board team take from one run into
`build/handoff/`, reads each one back with a tool other than the one that
wrote it, and lists them with their SHA-256 in `build/handoff/MANIFEST.csv`.
`make signoff-eco` does the same for 1.1 in `build/eco_perr/handoff/`,
with two more items. `doc/integration.rst` explains them, and
`runs/release_1.0.rst` and `runs/release_1.1.rst` give the checksums.

| item | path under `build/handoff/` and `build/eco_perr/handoff/` |
| --- | --- |
| merged GDS with seal ring and fill, the one that sign-off judged | `zillah_chip.gds` |
| pad coordinates: every signal and supply pad with its port, cell, edge, slot and bond pad centre | `zillah_chip.pads.csv` |
| spare-cell map and its picture (1.1 marks the used cells) | `zillah_chip.spares.csv`, `zillah_chip.spares.png` |
| final netlist, the one that equivalence proved | `zillah_chip.v` |
| abstract and a timing view of the ports for each corner | `views/zillah_chip.lef`, `views/zillah_chip_{slow,typ,fast}.lib` |
| parasitics of each extraction corner | `spef/zillah_chip.{slow,typ,fast}.spef` |
| constraints of each mode | `sdc/zillah_chip.{func,shift,capture,common}.sdc` |
| sign-off timing reports of every mode and corner | `timing/` |
| IR reports at the workload power (sign-off) and at 1.25 times it (own check) | `ir/signoff/`, `ir/checks/` |
| sign-off report with its verdict and the checksum of every input | `report.json` |
| 1.1 only: the layers that differ from 1.0, the masks of the stepping | `zillah_chip.masks.csv` |
| 1.1 only: the spare cells that the ECO used, with place and function | `zillah_chip.spares_used.csv` |

## Building

You need the `signoff` command (the project's sign-off: only its SIGNOFF
PASS counts), the IHP SG13G2 PDK in `$PDK_ROOT` and the tools listed in
`tools/README.rst`, which also says which tool runs each step.
`build/` may be a link to a folder of your own; everything is rebuilt
from the committed files. `make signoff` rebuilds and judges release 1.0,
and `make signoff-eco` release 1.1, which starts by rebuilding 1.0.

| command | what it does |
| --- | --- |
| `make bench` | the thirteen testbench runs on the RTL of 1.0 |
| `make unit` | the thirteen unit benches in `tb/unit` |
| `make xcheck` | the four-state check after reset |
| `make lint` | lint of the core, with the waivers in `tools/` |
| `make synth` | synthesis at the slow corner, with cell counts by unit |
| `make pnr-place` | floorplan, pads, macros, power grid, scan, spares and placement |
| `make pnr-gds` | clock trees, routing, the timing ECO on the routed chip, decap and fill, and the merged GDS |
| `make signoff` | release 1.0: the whole flow, the sign-off run, the project's own checks and the hand-off |
| `make signoff-eco` | release 1.1: 1.0 held to its record, the patched copy and its synthesis, the metal-only ECO, its GDS and mask list, the sign-off run, the own checks and the hand-off |
| `make eco-perr-src` | the patched copy of the project in `build/eco_perr/src`, where `make -C build/eco_perr/src bench unit lint` run the benches and lint of 1.1 |
| `make checks` | the own checks of the routed chip: clock insertion and skew over both edges, IR at 1.25 times the workload power, spare cells, decap, scan shift, four states, antennas on the GDS |
| `make handoff` | the hand-off items of the last run, each read back |
| `make check-bad-inputs`, `make handoff-bad-inputs`, `make eco-perr-bad-inputs` | each own check and read-back on its deliberate bad input, which it must fail |
| `make model` | the protocol models (outside CI) |
| `.ci/run` | what CI runs: lock, design, bench, coverage and mutant checks, the unit benches, the bench, unit benches and bus checker of the patched copy, the flow through placement and its checks |

## Documents

- `doc/plan.rst`: the specification, with the derived sizes and margins.
- `doc/interface.rst`: pins, registers, reset behaviour and ordering, of 1.0; `eco/perr/doc.patch` makes the 1.1 version.
- `doc/integration.rst`: notes for the board and system designers: pads, board, clocks, test, power, ECOs, the steppings and open items.
- `doc/pinout.rst`: every pad with its slot and bond pad centre.
- `doc/units.rst`: the signals between the units.
- `doc/models.rst`: the protocol models and what they found.
- `doc/design_review.rst`: the plan review's findings, those of closure, and what covers them.
- `eco/perr/README.rst`: the 1.1 change, its patches and its ECO.
- `runs/`: the table of runs (`runs/runs.csv`), the release records (`runs/release_1.0.rst`, `runs/release_1.1.rst`) and a record of each run that decided something.

# Zillah-HBMC

Release 2.0 of Zillah-HBMC, a host bridge and SDRAM controller for
CompactPCI controller boards with its own RV32I processor. A 32-bit 33 MHz
PCI bus (master, target and arbiter), the processor with 4 KB instruction
and write-back data caches, and one x16 SDR SDRAM share four SRAM buffer
banks, and a scheduler reorders SDRAM accesses for row hits. The chip is
laid out flat on IHP SG13G2 inside a 100-pad ring: 60,305 standard
cells after layout (decap and fill aside) and ten SRAMs on a 2.69 mm square
die.

Release 2.0 is a new layout with the function of release 1.1, closed at a
6.667 ns core clock. The same GDS is signed off as two speed grades: 150
MHz (`signoff/zillah_chip_150.toml`, SDRAM at 75 MHz) and 133 MHz
(`signoff/zillah_chip.toml`, SDRAM at 66.67 MHz, the limits of 1.0). ID
reads 0x5A48_0002 at both grades, as on 1.1; the grade is set by the
board's clock. Against 1.1, the SDRAM power-up wait is 7,500 SDRAM clocks
(100 us at 75 MHz), and eighteen faults are mended: three that the
testbench found at 6.667 ns (`doc/design_review.rst`, cases 6.1 to 6.3),
eleven in the reset crossing, the PCI target and master, the read cut, the
scheduler and the instruction count, found on the first layout of 2.0
(cases 7.1 to 7.11), one in the mend of 7.3 (case 7.12), and three in the
mends of the read cut and the scheduler (cases 7.13 to 7.15). Each of the
fifteen found on 2.0 has a unit bench case in `tb/unit` that failed before
its mend.
`doc/integration.rst` (Speed grades) lists what the board and software see
differently.

<img src="doc/layout_routed.png" alt="Routed chip" width="480">

The routed chip of the release run of 2.0 at commit `fe744eb`
(`runs/release_2.0.rst`), drawn from that run's DEF with the commands of
`make pnr-picture`.

**Release 2.0 is signed off at both grades.** `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of `fe744eb` rebuilt the chip
from the RTL to the merged GDS and ended with SIGNOFF PASS from the
`signoff` command for `zillah_chip_150` (30 checks passed) and for
`zillah_chip` (30 passed); frozen, rebuilt, levels and record do not
apply to that run. The `signoff` command is a tool that the project needs
installed, and its verdict alone counts as sign-off. Every own check
passed on that layout, and so did the hand-off with its read-back of every
item. No sign-off check is pending: `signoff/pending` holds only the
project's own open items of 2.0 (the pad windows on the flow's extraction,
the second short `rst_n` pulse, the forced scheduler stall and the
refresh bound at a short t_refi), each listed under Open with its figure,
and the bench has no pending item.
`signoff run --release` on both configurations, under which nothing may be
open and the recorded figures must agree within 2%, ended with SIGNOFF
PASS on the same layout at `407dd64` (31 checks each, record included).

Three earlier layouts of 2.0 were signed off too: the first (`e1631ae`),
whose RTL has the faults of cases 7.1 to 7.11, the second (`6de540c`),
whose RTL has those of cases 7.13 to 7.15, and the third (`4b288e1`),
whose scheduler could still take a refill straight from its port while
five refreshes were owed. This layout replaces all three. Its flow differs
from the second's in one step: the grid stage keeps the rail via stacks
out of the east end of the cache channels
(`runs/pnr/closure_channel_vias.rst`). No ECO or metal change led to this
layout, so none stands in the tree for it. The metal-only ECO of 1.1 runs
at its own commit, `2a2903b`, which `make release-build RELEASE=1.1`
checks out.

Releases 1.0 (`f972975`) and 1.1 (`2a2903b`) stay as they were signed off,
and `make release-build RELEASE=1.0` or `1.1` rebuilds either from its
commit and holds its netlist and routed DEF to the SHA-256 of its record.
Both did (`runs/release_rebuild.rst`). The figures of 1.0 and 1.1 are
kept below.

The chip is one level, so sign-off's timing of the routed chip is its
flat timing.

## Targets and results

The figures come from the release run of 2.0 at `fe744eb` and from
`make grade-figures` on its layout; the unit benches from CI on
`a3e8d10`, whose RTL, flow and constraints are those of `fe744eb`.
`runs/release_2.0.rst` holds excerpts of the reports, and
`runs/signoff.csv` the recorded figures of both grades.

| target | limit | 2.0 at 150 MHz | 2.0 at 133 MHz | status |
| --- | --- | --- | --- | --- |
| core clock, SDRAM clock | 6.667 ns and 13.334 ns; 7.5 ns and 15 ns | signed off | signed off | met |
| posted-write throughput at the SDRAM pins (`bench_write_mbps`) | at least 125 MB/s | 125.8 MB/s | 125.7 MB/s | met |
| prefetched reads at the PCI pins (`bench_read_mbps`) | at least 90 MB/s | 97.0 MB/s (75.7 beside posted writes and processor misses, no limit) | 97.0 MB/s (67.3) | met |
| row-hit refill, miss request to word at the processor (`bench_refill_cycles`) | at most 14 cycles | 14 | 14 | met |
| refill passed over by posted row hits (`bench_passed_refill_cycles`) | at most 782 cycles | 421 | 510 | met |
| testbench runs on the RTL, locked bench with its PCI protocol and SRAM pin checkers | 12 runs | 12 of 12 (16 of 16 items) | 12 of 12 (16 of 16 items) | met |
| SRAM clock edges in the idle window (`bench_idle_sram_clocks`) | none | 0 | 0 | met |
| gate-level runs, synthesized and final netlist | all, from four starts | 24 of 24 items | 24 of 24 items | met |
| line and branch coverage | at least 90% | 98.3% and 97.2% | 98.4% and 97.3% | met |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (2 proved equivalent) | 28 of 30, 18 of 20 | met |
| faults planted in the buffer manager | each fails the bench | 4 of 4 | 4 of 4 | met |
| unit benches (`make unit`) | every bench | 19 of 19 (CI on `a3e8d10`) | | met |
| lint of the core (`make lint`) | no warning but the waived ones, each with its reason | passes on `tools/lint_waivers.vlt` alone | the same RTL | met |
| standard cells after synthesis | about 31,000 (estimate) | 43,752 (8,761 registers) | the same netlist | 41% over the estimate, reported |
| cells, buffers and ties aside (sign-off's size check) | 62,000 planned; the check allows 93,000 | 40,465 | the same | met |
| die area | at most 7,236,100 um2 | 7,236,100 um2 (2,690 um square) | the same | met |
| core clock insertion from the pad (own check) | at most 3.5 ns | 2.539 ns | the same layout | met |
| core clock skew over every sink, both edges together (own check) | at most 0.6 ns | 0.527 ns | the same layout | met |
| clock arrival at port registers (sign-off) | within 0.5 ns of the mean | 0.143 ns (core_clk, slow) | 0.143 ns | met |
| spare cells (own check) | at least 2%, every cell within 150 um, inputs tied | 3.44% in 331 groups, farthest cell 142.1 um, all tied | the same layout | met |
| decap in every gap wide enough for one (own check) | no gap | 0 gaps, 163,297 decap cells | the same | met |
| core utilization | at most 53% | 43.4% (the ring sets the die) | the same | met |
| static IR drop at 1.25 times the 150 MHz workload power (own check) | at most 2% per rail | VDD 1.32%, VSS 0.83% | below the 150 MHz figure | met |
| scan shift through every chain (own check) | 8 chains | 8 of 8 chains shift 600 bits on the routed netlist | the same | met |
| no control output unknown after reset (own check) | none | 129 checks, none unknown | the same, zero-delay | met |
| antennas on the final GDS, diodes counted per layer (own check) | no gate over its ratio | none in 31 rules | the same | met |
| setup between registers, every mode and corner (sign-off) | not negative | +0.238 ns (sign-off extraction), +0.239 ns (flow) | +1.071 ns, +1.072 ns | met |
| hold, every mode and corner (sign-off) | not negative | +0.094 ns (fast) | +0.094 ns | met |
| pad windows, setup at slow and hold at fast (sign-off's parasitics) | not negative | read capture +0.206 / +2.712 ns, PCI inputs +2.521 / +0.326 ns, FRAME#, IRDY#, TRDY#, STOP# +1.647 / +0.283 ns, PCI outputs +1.583 / +0.166 ns, PERR# +2.444 / +0.540 ns, test start pin in capture +0.171 ns | read capture +2.247 / +2.254 ns, the PCI windows as at 150 MHz, test start pin +0.796 ns | met |
| port loads within the pads' tables (sign-off electrical) | 10 pF | 28 of 28 items | 28 of 28 items | met |
| equivalence of the final netlist with the synthesized netlist and the RTL | proved | 6 of 6 and 6 of 6 items | the same | met |
| clock-domain crossings | every crossing listed | 10 of 10 items | 10 of 10 items | met |
| router violations, antennas, routing layers | none, signals on Metal5 and below | 0, 0, met | 0, 0, met | met |
| DRC on the final GDS with seal ring and fill | clean | 0 violations, density rules included (3 of 3 items) | the same | met |
| LVS on the final GDS | clean | 23 of 23 items | 23 of 23 items | met |
| workload power, typical corner (sign-off) | none | 140.8 mW | 130.7 mW | reported |
| static IR drop at the workload power (sign-off) | at most 1.6% per rail | VDD 0.99%, VSS 0.63% | VDD 0.89%, VSS 0.56% | met |

Between registers, sign-off's worst setup item of every mode and corner
is 0 ns at the lockup latch `scan_lockup_0`, which borrows; the figures in
the table are the worst paths between flip-flops and SRAMs, timed by `make
grade-figures` on sign-off's parasitics (hold +0.094 ns there). The
flow's own extraction reads setup 0.001 ns higher and hold 0.008 ns
higher.

### Releases 1.0 and 1.1

The 1.0 column comes from the release run of 1.0 (`make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of `f972975`), the 1.1 column
from the release run of 1.1 (`make signoff-eco SIGNOFF_FLAGS=--record` in
a fresh clone of `2a2903b`). Both also passed `signoff run --release`.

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

- On the flow's own extraction the pad windows read about 0.5 ns worse
  than on sign-off's (worst setup -0.421 ns on the pad paths, where
  sign-off's parasitics give the read capture +0.206 ns at 150 MHz). Pad
  windows are judged on sign-off's parasitics; the cause in
  the flow's extraction was not traced (review case 6.5).
- A second `rst_n` pulse shorter than a clock is ignored when it starts
  within about 13 core clocks (16 with late synchronizers) after the core
  leaves the reset of a first one: the core's phase machine takes a pulse
  only while it sees no acknowledge of the PCI side, and the core side has
  no register that holds the pulse, as the PCI side now has. This was found
  by analysis and by a simulation outside the committed benches after the
  mends, and is not mended; no committed test shows it.
- With a state forced in simulation (a refill hit blocked behind a
  younger write to its line while the oldest write misses in the same
  bank), the scheduler held the bank's precharge until a forced refresh,
  about 65 us, in a simulation outside the committed benches. That state
  was not reached without forcing, and the scheduler is not changed for
  it.
- The bound of five refreshes owed needs SD_REFRESH.t_refi of at least
  20 + tWR + tRP SDRAM clocks. Below that a sixth can fall due
  while a forced refresh waits for the line in flight (six owed at
  SD_TIMING 0x0626_6462 and t_refi 24 in `sdram_sched_tb`). The interface
  states the bound, and the bench holds the chip to five above it and six
  below.
- The refill port's direct pick is held while five refreshes are owed
  (`f97b3e4`) on the reading of the scheduler alone: no bench run reached
  a direct pick with five owed before that change, so no case failed
  before it. An assertion in the scheduler now checks in every run that
  no line or row starts while five are owed, and it was seen to fail with
  its bound lowered to four.
- The mutant draw leaves out the buffer manager. The sign-off command's
  harness writes one store of that module so that its simulator reads
  zeros, and every run fails with no mutant on (ten trials, the last on
  the RTL of `8032cf5`, `runs/verify/mutants.rst`). The module stands under
  `[[mutants.keep]]` with a reason that starts with "tool:", and four
  planted faults stand in, each failing the bench.
- Mutant survivors: 2 and 20 as in 1.0, and control survivors 99 and
  101 (100 and 102 on the second layout of 2.0), caught only by unit
  benches, which sign-off does not run (`pci_target_tb` and `dcache_tb`
  fail on them, applied by hand to the RTL of `fe744eb`). Survivor 12 (11
  on the first layout of 2.0) inverts bit 1 of `core_quiet`'s
  clear value in `clock_reset`, so that the core acknowledges a PCI stop
  after two quiet clocks instead of four, which no chip-level run tells
  apart. The chip bench is locked, so the unit bench `clock_reset_tb`
  counts the clocks and fails on that mutant; sign-off's draw still counts
  it as surviving.
- The ECO stage keeps the result of its last round, also when that round
  reads worse than the one before (two trial layouts in
  `runs/pnr/closure_mends.rst`); the release layout needed one round.
- ID reads 0x5A48_0002 on 2.0 as on 1.1, so software cannot tell the two
  apart by ID.
- The kit's extra DRC rules were not run (`[decks] extra_rules = false`).
- The order of VDD and IOVDD at power-up has not been analysed.
- Whether a rebuild gives the hand-off files byte for byte was not
  tested; the release run rebuilt the layout of the main checkout byte for
  byte up to the routed DEF.

## Hand-off

`make signoff` ends with `make handoff`, which collects every item that
chip integration and the board team take from the two runs into
`build/handoff/`, reads each one back with a tool other than the one that
wrote it, and lists them with their SHA-256 in `build/handoff/MANIFEST.csv`.
`doc/integration.rst` explains them, and `runs/release_2.0.rst` gives the
checksums.

| item | path under `build/handoff/` |
| --- | --- |
| merged GDS with seal ring and fill, the one that sign-off judged at both grades | `zillah_chip.gds` |
| pad coordinates: every signal and supply pad with its port, cell, edge, slot and bond pad centre | `zillah_chip.pads.csv` |
| spare-cell map and its picture | `zillah_chip.spares.csv`, `zillah_chip.spares.png` |
| final netlist, the one that equivalence proved | `zillah_chip.v` |
| abstract and a timing view of the ports for each corner, at 150 MHz | `views/zillah_chip.lef`, `views/zillah_chip_{slow,typ,fast}.lib` |
| parasitics of each extraction corner, the same in both runs | `spef/zillah_chip.{slow,typ,fast}.spef` |
| constraints of each mode, and each grade's entry files | `sdc/`, `sdc/{150,133}/` |
| sign-off timing reports of each grade, mode and corner | `timing/{150,133}/` |
| IR reports at each grade's workload power (sign-off) and at 1.25 times the 150 MHz power (own check) | `ir/signoff/{150,133}/`, `ir/checks/` |
| sign-off report of each grade, with its verdict and the checksum of every input | `signoff/{150,133}/report.json` |

## Building

You need the `signoff` command (the project's sign-off: only its SIGNOFF
PASS counts), the IHP SG13G2 PDK in `$PDK_ROOT` and the tools listed in
`tools/README.rst`, which also says which tool runs each step.
`build/` may be a link to a folder of your own; everything is rebuilt
from the committed files. Synthesis and layout close the chip at 6.667 ns;
the constraints take another grade's period from `CORE_PERIOD`.

| command | what it does |
| --- | --- |
| `make bench` | the testbench runs on the RTL |
| `make unit` | the nineteen unit benches in `tb/unit` |
| `make xcheck` | the four-state check after reset |
| `make lint` | lint of the core, with the waivers in `tools/` |
| `make synth` | synthesis at the slow corner, with cell counts by unit |
| `make pnr-place`, `make pnr-paths` | floorplan to placement, and the placed chip's failing paths grouped by register |
| `make pnr-gds` | clock trees, routing, the timing ECO on the routed chip, decap and fill, and the merged GDS |
| `make signoff` | release 2.0: the whole flow, the sign-off runs of both grades side by side, the project's own checks and the hand-off |
| `make grade-figures` | setup and hold between registers and the pad windows at both grades, after `make signoff` |
| `make release-build RELEASE=1.0` (or `1.1`) | a past release rebuilt from its commit in a work tree, held to the SHA-256 of its record |
| `make correlation` | the flow's parasitics against sign-off's on a routed chip |
| `make checks` | the own checks of the routed chip: clock insertion and skew over both edges, IR at 1.25 times the 150 MHz workload power, spare cells, decap, scan shift, four states, antennas on the GDS |
| `make handoff` | the hand-off items of the last runs, each read back |
| `make check-bad-inputs`, `make handoff-bad-inputs` | each own check and read-back on its deliberate bad input, which it must fail |
| `make model` | the protocol models (outside CI) |
| `.ci/run` | what CI runs: the design file of the 150 MHz grade, that grade's lock, design, bench, coverage and mutant checks, the unit benches, the flow through placement and its checks, and the bad inputs |

## Documents

- `doc/plan.rst`: the specification, with both speed grades and the derived sizes and margins.
- `doc/interface.rst`: pins, registers, reset behaviour and ordering.
- `doc/integration.rst`: notes for the board and system designers: pads, board, clocks and duty cycle, the SDRAM part and SD_TIMING for each grade, test, power, ECOs, the steppings and open items.
- `doc/pinout.rst`: every pad with its slot and bond pad centre.
- `doc/units.rst`: the signals between the units.
- `doc/models.rst`: the protocol models and what they found.
- `doc/design_review.rst`: the plan reviews' findings (S1 to S7 for 2.0), those of closure, the faults found on the first layout of 2.0 (7.1 to 7.12) and in their mends (7.13 to 7.15), and what covers them.
- `runs/`: the table of runs (`runs/runs.csv`), the release records (`runs/release_1.0.rst`, `runs/release_1.1.rst`, `runs/release_2.0.rst`), the rebuilds of 1.0 and 1.1 (`runs/release_rebuild.rst`) and a record of each run that decided something.

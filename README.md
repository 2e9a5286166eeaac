# Zillah-HBMC

Zillah-HBMC is a host bridge and SDRAM controller for CompactPCI controller
boards, with its own RV32I processor. A 32-bit 33 MHz PCI bus (master,
target and arbiter), the processor with 4 KB instruction and write-back
data caches, and one x16 SDR SDRAM share four SRAM buffer banks, and a
scheduler reorders SDRAM accesses for row hits. The chip is laid out flat
on IHP SG13G2 inside a 100-pad ring at a 133 MHz core clock: about 42,000
standard cells and ten SRAMs on a 2.69 mm square die.

![Routed chip](doc/layout_routed.png)

The routed chip of the release run at commit `0182ea6`. The layout is that
of `0c29524` to the byte, and the release run at `3fcf70e` rebuilt it to
the byte again.

The chip is **not signed off**. Every testbench run passes on the RTL and
on both netlists, with a PCI protocol checker on the bus and the test-mode
pins checked (memory test from its pin, zeros shifted to every scan output,
through the stitched chains on the laid-out netlist), coverage passes,
every path between registers meets setup and hold, and the chip is routed
with no router violation, streamed to GDS with seal ring and fill, and
passes DRC, LVS and the layered antenna check. The open items are the
pad-bound timing of the SDRAM read window and the PCI inputs and the port
loads of the bidirectional pads, which the board driver and load of the
specification decide, and the mutant count, which this draw cannot reach.

The RTL was frozen at commit `d2f7823`. From there on, an RTL change names
in its commit message the report, review or failing test that calls for it.
Two followed, `618de1f` and `1307918`: the PCI target holds its TRDY#
and STOP# through a master's wait states and releases the bus in the clock
after the last data phase, and the bridge's master releases IRDY# in time
(findings 3.1 to 3.3 of `doc/design_review.rst`). A third came after the
board model was corrected: a read burst of fetched data takes one data
phase per clock, and Memory Read Multiple fetches line after line while
its burst continues.
The chip is one level, so sign-off's timing of the routed chip is its flat
timing.

## Targets and results

The figures come from the release run: `make signoff SIGNOFF_FLAGS=--record`
in a fresh clone of commit `3fcf70e` (RTL of `1307918`, layout scripts of
`0c29524`, and the chip bench with its test-mode pin check), the sign-off
command and the project's own checks. The unit
bench row comes from CI on `1bcfc45`. `runs/signoff.rst` holds excerpts
of the report and of CI.

| target | limit | measured | status |
| --- | --- | --- | --- |
| posted-write throughput at the SDRAM pins (`bench_write_mbps`) | at least 125 MB/s | 125.7 MB/s | met |
| row-hit refill, miss request to word at the processor (`bench_refill_cycles`) | at most 14 cycles | 14 | met |
| testbench runs on the RTL, with the PCI protocol checker | 12 of 12 | 12 of 12 | met |
| unit benches (CI) | 13 of 13 | 13 of 13 | met |
| refill passed over by posted row hits (`bench_passed_refill_cycles`) | at most 782 cycles (derived in the bench) | 510 | met |
| gate-level runs, synthesized and final netlist | all, from four starts | 24 of 24 items | met |
| line and branch coverage | at least 90% | 98.3% and 96.6% | met |
| mutants caught | 26 of 30, 14 of 20 | 24 of 30, 18 of 20 | open |
| standard cells after synthesis | about 31,000 (estimate) | 41,902 (queue depth 4; sign-off counts 41,880) | 35% over the estimate, reported |
| cells against the locked ceiling | 62,000 | 41,880 (sign-off's count) | met |
| core clock insertion from the pad | at most 3.5 ns | 3.14 ns (falling-edge capture registers), 2.29 ns (rising-edge sinks) | met |
| core clock skew, sinks of one edge | at most 0.6 ns | 0.44 ns (rising), 0.02 ns (falling) | met |
| clock arrival at port registers (sign-off) | within 0.5 ns of the mean | met at every corner | met |
| spare cells | at least 2%, every cell within 150 um, inputs tied | 3.43% in 331 groups, farthest cell 139.3 um, all tied | met |
| decap in every gap wide enough for one | no gap | 0 gaps, 165,213 decap cells | met |
| core utilization | at most 53% | 42.7% (the ring sets the die) | met |
| setup and hold between registers, every mode, every corner | not negative | setup +0.078 ns (slow), hold +0.053 ns (fast) | met |
| PCI output hold at the pins (fast corner) | not negative | met, with three delay cells at each output enable | met |
| setup at the pads, slow corner | not negative | -5.35 ns at the SDRAM read capture, -2.84 ns at the PCI input registers, -4.07 ns from the PCI control pads into the target and master (func, 99 endpoints), -1.10 ns read capture (capture mode); met at the typical corner | open |
| port loads within the pads' limits (sign-off electrical) | the pads' delay tables | 10.29 pF on the 59 bidirectional pads, whose tables end at 10 pF | open |
| equivalence of the final netlist with the synthesized netlist and the RTL | proved | proved with test_mode at 0 | met |
| clock-domain crossings | every crossing listed | 10 of 10 items | met |
| router violations, antennas, routing layers | none, signals on Metal5 and below | 0, 0, met | met |
| antennas on the final GDS, diodes counted per layer (own check, the only one on the nets into the pads' inputs) | no gate over its ratio | none in 31 rules | met |
| DRC on the final GDS with seal ring and fill | clean | 0 violations, density rules included (3 of 3 items) | met |
| LVS on the final GDS | clean | 23 of 23 items | met |
| static IR drop at the workload power (sign-off) | at most 1.6% per rail | VDD 0.57%, VSS 0.44% | met |
| static IR drop at 1.25 times the workload power (own check) | at most 2% per rail | VDD 0.73%, VSS 0.56% | met |
| scan shift through every chain (own check) | 8 chains | 8 of 8 chains shift 600 bits on the routed netlist | met |
| no control output unknown after reset (own four-state check) | none | 129 checks, none unknown | met |

The chip is not signed off: only SIGNOFF PASS from the `signoff`
command, which the project needs installed, counts. The release run ended
with SIGNOFF OPEN: 25 checks passed, and mutants, slack and electrical
are open. Every open item stands with its figure and reason in
`signoff/pending`, and `runs/pnr/pad_windows.rst` shows why the pad
windows cannot be met under the specification's board driver. A fault of
the sign-off command keeps the buffer manager out of the mutant draw: its
harness writes one store of that module as a part-select with a negative
base, which its simulator reads as zeros, so every run fails with no
mutant on (seen four times, the last three with signoff 1.6d,
`runs/verify/mutants.rst`). The module is listed under `[[mutants.keep]]`
with a reason that starts with "tool:", and no own mutant check stands in
for it. Survivors 2 and 27 and control survivors 100 and 102 are caught by
the unit benches, which the sign-off harness does not run, so they do not
count in its figures.

Sign-off's antenna check judges each net from the LEF antenna areas. The
kit's SRAM views give them for every pin, so the nets at the SRAM pins are
judged there; an earlier pending row that said otherwise was wrong and is
gone. The kit's pad views give none, so sign-off leaves the nets into the
pads' inputs out, as its note says. The layered antenna check of `make
checks` (the kit's antenna deck on the merged GDS, with each diode counted
only from the layer that joins it) judges every gate, those in the pads
included (`runs/pnr/antenna_sram_pins.rst`).

## Building

You need the `signoff` command, the IHP SG13G2 PDK in `$PDK_ROOT` and the
tools listed in `tools/README.rst`, which also says which tool runs each
step. `build/` may be a link to a folder of your own; everything is
rebuilt from the committed files.

| command | what it does |
| --- | --- |
| `make bench` | the twelve testbench runs on the RTL |
| `make unit` | the thirteen unit benches in `tb/unit` |
| `make xcheck` | the four-state check after reset |
| `make synth` | synthesis at the slow corner, with cell counts by unit |
| `make pnr-place` | floorplan, pads, macros, power grid, scan, spares and placement |
| `make pnr-gds` | clock trees, routing, decap and fill, and the merged GDS |
| `make signoff` | the whole flow, the sign-off run and the project's own checks |
| `make checks` | the own checks of the routed chip: clock, IR at 1.25 times the workload power, spare cells, decap, scan shift, four states, antennas on the GDS |
| `make check-bad-inputs` | each own check on its deliberate bad input, which it must fail |
| `make model` | the protocol models (outside CI) |
| `.ci/run` | what CI runs: lock, design, bench, coverage and mutant checks, the unit benches, the flow through placement and its checks |

The hand-off comes from the same make run: the merged GDS
(`build/pnr/zillah_chip.gds`), the pad coordinates
(`build/pnr/pad_positions.csv`), the spare-cell map
(`build/pnr/spare_cells.csv`), the views (`build/pnr/views/` holds the LEF,
the Liberty of each corner and the SDC, and `build/pnr/` the netlist
`zillah_chip.v` and the SPEF), and sign-off's timing and IR
reports (`build/signoff/zillah_chip/timing/` and `ir/`).

## Documents

- `doc/plan.rst`: the specification, with the derived sizes and margins.
- `doc/interface.rst`: pins, registers, reset behaviour and ordering.
- `doc/units.rst`: the signals between the units.
- `doc/models.rst`: the protocol models and what they found.
- `doc/design_review.rst`: the plan review's findings and what covers them.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something.

# Zillah-HBMC

Zillah-HBMC is a host bridge and SDRAM controller for CompactPCI controller
boards, with its own RV32I processor. A 32-bit 33 MHz PCI bus (master,
target and arbiter), the processor with 4 KB instruction and write-back
data caches, and one x16 SDR SDRAM share four SRAM buffer banks, and a
scheduler reorders SDRAM accesses for row hits. The chip is laid out flat
on IHP SG13G2 inside a 100-pad ring at a 133 MHz core clock: about 41,600
standard cells and ten SRAMs on a 2.69 mm square die.

![Routed chip](doc/layout_routed.png)

The routed chip of the whole-flow run, layout built at commit `f54788a`.

The chip is **not signed off**. The protocol models pass, eleven of the
twelve testbench runs pass, and the chip is routed with no router violation
and streamed to GDS with seal ring and fill. The pad-bound timing paths,
one read-burst fault, the mutant count, the density fill, two scan chains
and the DRC and LVS decks are open (below).

## Targets and results

The RTL, bench and synthesis figures come from commit `2ae2088`. The
layout figures come from the whole-flow run of `make signoff` in a fresh
clone, whose layout was built at commit `f54788a` and judged at `194d71f`
(same RTL and layout scripts); `runs/signoff.rst` holds excerpts of that
sign-off run and of CI.

| target | limit | measured | status |
| --- | --- | --- | --- |
| posted-write throughput at the SDRAM pins (`bench_write_mbps`) | at least 125 MB/s | 125.7 MB/s | met |
| row-hit refill, miss request to word at the processor (`bench_refill_cycles`) | at most 14 cycles | 14 (printed by the refill run, which fails on another check) | met, not taken by sign-off |
| testbench runs on the RTL | 12 of 12 | 11 of 12 (refill: read bursts of fetched data have extra wait states at the last phase) | open |
| gate-level runs, synthesized and final netlist | all, from four starts | all but refill | open |
| line and branch coverage | at least 90% | 98.2% and 96.6% (commit `6ac11d2`, every run passing then) | not run on the last tree |
| mutants caught | 26 of 30, 14 of 20 | 19 of 30, 18 of 20 (refill run left out) | open |
| standard cells after synthesis | about 31,000 (estimate) | 41,611 (queue depth 4) | 34% over the estimate, reported |
| cells against the locked ceiling | 62,000 | 41,611 | met |
| core clock insertion from the pad | at most 3.5 ns | 3.15 ns (falling-edge sinks), 2.03 ns (rising) | met |
| core clock skew, sinks of one edge | at most 0.6 ns | 0.32 ns | met |
| clock arrival at port registers (sign-off) | within 0.5 ns of the mean | 0.515 ns at the falling-edge capture registers | open |
| spare cells | at least 2%, every cell within 150 um, inputs tied | 3.57%, 139 um, all tied | met |
| decap in every gap wide enough for one | no gap | 0 gaps, 166,748 decap cells | met |
| core utilization | at most 53% | 42.3% (the ring sets the die) | met |
| setup and hold inside the chip, both corners | not negative | met in every mode | met |
| setup and hold at the pads | not negative | -5.25 ns SDRAM read, PCI inputs, -0.52 ns PCI output-enable hold (fast), -4.53 ns memory test flags in capture | open |
| port loads within the pads' limits (sign-off electrical) | 2.4 pF | 10 pF on 118 ports | open |
| equivalence of the final netlist with the synthesized netlist and the RTL | proved | proved with test_mode at 0 | met |
| clock-domain crossings | every crossing listed | 8 of 9 items (scan outputs loop back through their pads in capture) | open |
| router violations, antennas | none | 0, 0 | met |
| metal density after fill | kit rules | Metal2 at 28.2% against 35%, 15 windows under 25% | open |
| static IR drop at the workload power (sign-off) | at most 1.6% per rail | VDD 0.53%, VSS 0.41% | met |
| static IR drop at 1.25 times the workload power | at most 2% per rail | no own check yet | open |
| scan shift through every chain | 8 chains | 6 pass, chains 0 and 7 pass no bit | open |
| DRC and LVS on the final GDS | clean | not finished in this session | open |

The chip is not signed off: only SIGNOFF PASS from the `signoff`
command, which the project needs installed, counts. Every open item stands
with its figure and reason in `signoff/pending`.

## Building

You need the `signoff` command, the IHP SG13G2 PDK in `$PDK_ROOT` and the
tools listed in `tools/README.rst`, which also says which tool runs each
step. `build/` may be a link to a folder of your own; everything is
rebuilt from the committed files.

| command | what it does |
| --- | --- |
| `make bench` | the twelve testbench runs on the RTL |
| `make synth` | synthesis at the slow corner, with cell counts by unit |
| `make pnr-place` | floorplan, pads, macros, power grid, scan, spares and placement |
| `make pnr-gds` | clock trees, routing, decap and fill, and the merged GDS |
| `make signoff` | the whole flow, the sign-off run and the project's own checks |
| `make checks` | the own checks alone: clock, spare cells, decap, scan shift, four states |
| `make model` | the protocol models (outside CI) |
| `.ci/run` | what CI runs: lock, design and bench checks, the flow through placement and its checks |

## Documents

- `doc/plan.rst`: the specification, with the derived sizes and margins.
- `doc/interface.rst`: pins, registers, reset behaviour and ordering.
- `doc/units.rst`: the signals between the units.
- `doc/models.rst`: the protocol models and what they found.
- `doc/design_review.rst`: the plan review's findings and what covers them.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something.

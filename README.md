# Zillah-HBMC

Zillah-HBMC is a host bridge and SDRAM controller for CompactPCI controller
boards, with its own RV32I processor. A 32-bit 33 MHz PCI bus (master,
target and arbiter), the processor with 4 KB instruction and write-back
data caches, and one x16 SDR SDRAM share four SRAM buffer banks, and a
scheduler reorders SDRAM accesses for row hits. The chip is laid out flat
on IHP SG13G2 inside a 100-pad ring at a 133 MHz core clock: about 41,600
standard cells and ten SRAMs on a 2.69 mm square die.

![Routed chip](doc/layout_routed.png)

The chip is **not signed off**. The RTL, its testbench and the protocol
models pass; the chip is routed with no router violation and streamed to
GDS with seal ring and fill; the pad-bound timing paths, the density fill
and the full sign-off run are open (below).

## Targets and results

Figures come from commit `f86ad2c` (RTL, bench, synthesis) and from the
layout run recorded in `runs/pnr/clock_route.rst` (commit `968b725`, an
earlier netlist of the same RTL but for the queue depth and the reset
changes since). The sign-off command's own figures are in
`runs/signoff.rst`.

| target | limit | measured | status |
| --- | --- | --- | --- |
| posted-write throughput at the SDRAM pins (`bench_write_mbps`) | at least 125 MB/s | 125.7 MB/s | met |
| row-hit refill, miss request to word at the processor (`bench_refill_cycles`) | at most 14 cycles | 14 | met |
| testbench runs on the RTL | 12 of 12 | 12 of 12 pass | met |
| standard cells after synthesis | about 31,000 (estimate) | 41,611 (queue depth 4) | 34% over the estimate, reported |
| cells against the locked ceiling | 62,000 | 41,611 | met |
| core clock insertion from the pad | at most 3.5 ns | 2.99 ns (1.89 ns rising-edge sinks) | met |
| core clock skew, sinks of one edge | at most 0.6 ns | 0.39 ns | met |
| spare cells | at least 2%, every cell within 150 um, inputs tied | 3.55%, 139 um, all tied | met |
| decap in every gap wide enough for one | no gap | 0 gaps | met |
| core utilization | at most 53% | 42.7% (the ring sets the die) | met |
| setup slack inside the chip, slow corner | not negative | +0.44 ns (func) | met |
| setup slack at the pads | not negative | -6.9 ns (SDRAM read), -3.0 to -4.2 ns (PCI inputs) | open |
| hold slack, fast corner | not negative | -0.11 ns (PCI output enables) | open |
| router violations, antennas | none | 0, 0 | met |
| metal density after fill | kit rules | Metal2 to Metal5 below in 10 to 13 windows | open |
| static IR drop at 1.25 times the workload power | at most 2% per rail | not analysed | open |
| scan shift through every chain | 8 chains | 6 pass, chains 0 and 7 pass no bit | open |
| DRC and LVS on the final GDS | clean | see `runs/signoff.rst` | open |

What is open stands with its figure and reason in `signoff/pending` and
`tb/pending`.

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

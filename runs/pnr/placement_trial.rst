Placement, scan and trial clock tree
====================================

These runs took the throwaway netlist (pad ring, ten SRAM wrappers, 32,657
cells of dummy logic) through every stage to a detailed placement and a trial
core clock tree, with ``constraints/zillah_chip.common.sdc`` as the layout
flow's file and eight threads. The floorplan, scan, spare and clock figures
carry over to the real netlist. The slack figures belong to the dummy logic
and say nothing about the design.

Scan and spares
---------------

All 5,291 flops were swapped for their scan twins before the grid (5,254
``sg13g2_dfrbpq_1``, 37 ``sg13g2_dfrbpq_2``). After global placement the
chains were cut from a serpentine order over 60 um stripes:

=====  ========  ======  ==========  ===========
Chain  Clock     Flops   Scan in     Scan out
=====  ========  ======  ==========  ===========
0      core_clk  753     pci_ad[0]   pci_ad[8]
1-5    core_clk  754     pci_ad[1-5] pci_ad[9-13]
6-7    pci_clk   384     pci_ad[6-7] pci_ad[14-15]
=====  ========  ======  ==========  ===========

The 16 falling-edge capture registers lead chain 0, followed by one
``sg13g2_dllrq_1`` lockup latch. The tie cell behind each scan output's test
multiplexer was replaced by the chain's last flop. ``repair_design`` built the
scan enable's tree with at most 8 scan flops on any net.

The spare stage placed 322 groups (169 on the 150 um grid, 36 in the pin
channels, 2 in the bank column gap, 56 in the pad bands, 59 closing holes
found by sampling every row at 10 um against a reach of 142 um): 1,932 spare
cells and 322 tie cells, 5.6% of the 34,400 functional instances after
repair. The map is ``build/pnr/spare_cells.csv``.

Channel mouth fix
-----------------

Global placement took 9 s and detailed placement with repair 14 s. The first
global route overflowed 619 tracks, and the congestion report put the
tightest spot at (1252.8, 1209.6) um, 108% full:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:18 usage:24 congestion:6
     bbox = (1224.0000, 1224.0000) - (1231.2000, 1231.2000) on Layer -

That is the corner where the bottom of the D-cache column (y 880) meets the
top of the upper banks (y 888) across the clock column, so east-west wires
from the cache channels and the bank channel squeeze through one gap. The
banks were lowered 60 um (row y 500 to 440), which opens a horizontal channel
at that corner and keeps the configuration and BIST region below them.

=========================  ===============  ===============
Figure                     banks at y 500   banks at y 440
=========================  ===============  ===============
overflowed gcell edges     619              181
tightest area              108%             97%
HPWL after placement       2.24 m           2.24 m
=========================  ===============  ===============

Trial core clock tree
---------------------

Four ``sg13g2_buf_16`` stages carry ``core_clk`` from its pad along the south
band and up the clock column to (942, 860), with a double width and spacing
rule, and the tree is built below that tap. Insertion is measured from the
pad at the slow corner after a global route, over every register and SRAM
clock pin (4,544 pins).

=======================================  ==========  =========  =========
Tree                                     Insertion   Skew,      Skew, all
                                                     rising     sinks
=======================================  ==========  =========  =========
A: gated and inverted nets listed        3.425 ns    0.672 ns   1.369 ns
B: tap only                              2.837 ns    0.549 ns   1.082 ns
C: B with inverters copied to sinks      2.795 ns    0.393 ns   0.900 ns
C with banks at y 440                    2.702 ns    0.332 ns   0.890 ns
=======================================  ==========  =========  =========

Listing the gated nets made the tree builder build each behind its gate
without balancing them (A). With the tap alone, the one inverter that clocks
the falling-edge capture registers drove sinks spread along the whole SDRAM
band, 0.7 ns late. ``repair_clock_inverters`` copies it out to each register.

The remaining spread is the clock's falling edge, which reaches every sink
about 0.6 ns later than the rising edge (report_clock_latency: rise to rise
2.29 ns, fall to fall 2.88 ns at the latest register). Only the falling-edge
capture registers use that edge, so over rising-edge sinks the skew is 0.33
ns, inside 0.6 ns, and the 0.89 ns over all sinks compares two edges. The
read capture budget of 3.7 ns at slow covers that offset, which must be
confirmed on the real netlist with the SDRAM input constraints.

Slack at placement
------------------

Slow corner, ideal clocks, 5% derate and 0.2 ns uncertainty from the mode
files, dummy logic. The worst groups:

========  ==========  ========================================================
Mode      Slack (ns)  Path
========  ==========  ========================================================
func      -0.657      core_clk, scheduler register to register (dummy adders)
func      -0.966      sd_clk, sdram_io register to sd_a[0]
func      -28.3       pci_clk, pci_ad[3] to pci_ad[3] (dummy feedthrough)
shift     -1.236      core_clk, pci_ad[0] to the first capture register SCD
capture   -3.216      sd_clk, sdram_io register to sd_a[0]
========  ==========  ========================================================

The feedthroughs and the scan enable paths come from the dummy logic, whose
scan enable is not gated by test_mode. The SDRAM output path is a real risk:
the pad registers must sit at their pads, which the placement of the dummy
logic does not do.

Not done
--------

The real netlist was not available, so no slack, congestion or tree figure
here is the design's. Signoff's early check was not run. The largest
legalization move (693 um) was not traced. Spare-cell coverage is checked in
the spare stage by sampling, not by an independent script.

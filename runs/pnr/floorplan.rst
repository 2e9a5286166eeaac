Floorplan, pad ring and power grid
==================================

The chip is built flat inside a 100-pad ring, so the ring, not the
utilization target, sets the die. Each edge holds 25 pads of 80 um at a pitch
of 82 um, with a 2 um I/O filler (``sg13g2_Filler400``) between every two pads
and 1 um (``sg13g2_Filler200``) next to each corner. The filler gap keeps every
supply pad off its neighbours, which the kit's rules need for some supply pads.

Sizes
-----

=====================================  ======================================
Item                                   Value
=====================================  ======================================
pad row length                         1 + 25 x 82 - 2 + 1 = 2050 um
ring width (seal ring 70, bond 70,     140 + 180 = 320 um per side
pad 180)
die                                    2 x 320 + 2050 = 2690 um square
core (site and row grid)               1999.68 x 1995.84 um at (345.12, 347.76)
core area                              3.991 mm2
logic and SRAMs in the plan            about 1.4 mm2, so 2.64 mm2 at 53%
core at 53% alone                      1.63 mm square
=====================================  ======================================

The ring's core is 4.0 mm2 against the 2.64 mm2 that 53% would give, so the
ring sets the die and the surplus core (about 1.3 mm2 at the planned size)
takes decap. Placement still spreads logic at a local density of 53%.

Pad order
---------

South and north run from west to east, west and east from south to north. The
positions are written by the floorplan stage to ``build/pnr/pad_positions.csv``
(edge, slot, instance, port, master, pad centre and bond pad centre in um),
which is the hand-off's pad coordinate table. The generator is the pad table
loop at the end of ``flow/floorplan.tcl``: it finds each pad by the port on its
``pad`` pin (supply pads by master and edge), and reads the placed boxes back.

=======  =============================================================================
Edge     Slots 0 to 24
=======  =============================================================================
south    core_clk, rst_n, test_mode, pci_ad[19] ... pci_ad[0], VDD, VSS
west     pci_ad[20] ... pci_ad[31], pci_clk, pci_cbe_n[3] ... pci_cbe_n[0], pci_par,
         pci_frame_n, pci_irdy_n, pci_trdy_n, VDD, VSS, IOVDD, IOVSS
north    pci_devsel_n, pci_stop_n, pci_perr_n, pci_rst_n, pci_req_n[0], pci_req_n[1],
         pci_gnt_n[0], pci_gnt_n[1], sd_ras_n, sd_cas_n, sd_we_n, sd_ba[1], sd_ba[0],
         sd_a[11] ... sd_a[2], VDD, VSS
east     sd_dqm[0], sd_dq[0] ... sd_dq[15], sd_dqm[1], sd_clk, sd_a[1], sd_a[0], VDD, VSS,
         IOVDD, IOVSS
=======  =============================================================================

The 49 PCI pads run from north slot 7 round the north-west corner, down the
west edge and along the south edge to slot 22. The 32 AD pads stay contiguous
only if ``pci_clk`` lies before them in that span, and the nearest such slot to
the span's middle is west slot 12, the middle of the west edge. AD runs from
pci_ad[31] next to the clock to pci_ad[0] at south slot 22, so the scan pads
(pci_ad[15:0]) sit on the south edge, closest to the middle of the die. The
byte enables and parity follow the clock, then the transfer controls and the
arbitration pins at the west end of north.

The 36 SDRAM pads run from north slot 8 to east slot 0. The 16 DQ pads with a
mask pad at each lane's end need 18 contiguous slots on the east edge, and
``sd_clk`` then takes east slot 18, which is index 17 of 36, the middle of the
span. The 17 command and address pads fill the north edge and east slots 19
and 20.

Macros
------

Core coordinates, x east and y north from the core's south-west corner. The
pins of every SRAM lie on its lower edge in Metal2, so R0 faces them south and
MX north.

=================  =================  =================  ===========
Instance           Master             Place (um)         Orient
=================  =================  =================  ===========
u_icache/u_way1    256x64             (99.84, 1776.60)   R0
u_icache/u_way0    256x64             (99.84, 1534.68)   MX
u_icache/u_tags    64x64              (99.84, 1447.74)   R0
u_dcache/u_tags    64x64              (99.84, 1262.52)   MX
u_dcache/u_way1    256x64             (99.84, 1122.66)   R0
u_dcache/u_way0    256x64             (99.84, 880.74)    MX
u_bufmgr/u_bank0   256x32             (999.84, 438.48)   MX
u_bufmgr/u_bank1   256x32             (1482.72, 438.48)  MX
u_bufmgr/u_bank2   256x32             (999.84, 710.64)   R0
u_bufmgr/u_bank3   256x32             (1482.72, 710.64)  R0
=================  =================  =================  ===========

The cache column pairs its pin edges across three 120 um channels (123.1,
120.9 and 123.1 um after snapping to rows, against the 100 um minimum), and
backs the other edges onto 20 um gaps that the 10 um row cut of each macro
fills. The banks face a shared channel of 153.4 um, and their columns stand
66.2 um apart (60 um minimum). The clock column between the cache column and
the banks is 115.5 um wide and free of macros. Every macro keeps 100 um from
the core edge for the pad bands. Rows are cut 10 um round each macro, and soft
blockages 30 um deep thin the channel mouths that open onto the clock column.

Power grid
----------

A TopMetal1 and TopMetal2 core ring (7 um wires, 5 um apart, 2 um from the
core) is wired to the supply pins of the pads by ``-connect_to_pads``, which
feeds it from the VDD and VSS pads on every edge. TopMetal1 straps run
vertically and TopMetal2 straps horizontally, 6 um wide at a 100 um pitch, over
Metal1 rails. Each SRAM gets Metal5 straps, 3 um at a 20 um pitch, across its
Metal4 VDD!, VDDARRAY! and VSS! bars, with vias up to TopMetal1. The first try
ran the rows under the macros (PDN-0008 and PDN-9522, rails on SRAM
obstructions); cutting the rows 10 um round each macro cleared both, and
``check_power_grid`` reports every shape of VDD and VSS connected.

What was run
------------

The synthesized netlist held only the pad ring when this was done, so the
floorplan was developed on a throwaway netlist under ``build/pnr/scratch`` with
the real pad ring, the ten SRAM wrappers and 32,657 cells of dummy logic
(5,291 flops, 16 of them on the falling edge). Nothing here depends on that
logic except the utilization, which reads 34.4% (cells 0.702 mm2, SRAMs 0.672
mm2). The IR drop of the grid is not yet analysed.

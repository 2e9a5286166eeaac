Clock trees, routing and GDS
============================

These runs took the placed chip through the clock trees, timing repair,
global and detailed routing, decap and fill, and streamed it to GDS with
the seal ring and density fill. The trees and the routing were developed on
the netlist of ``make synth`` with 43,055 cells and 8,677 registers (run
``pnr_route_a``), and the last run took the next one, with 42,045 cells and
8,434 registers (``pnr_route_b``), whose figures are given below unless
stated. Timing is at the
slow corner for setup and at both corners for hold, with 5% derates, the
mode files of ``constraints/`` and, after routing, the parasitics extracted
with the platform's rules. The flow ran on eight threads.

Clock trees
-----------

The plan's own trunk (four ``sg13g2_buf_16`` from the pad along the south
band and up the clock column, the tree built below its tap) failed on the
real netlist. Its 117 clock gates drive nets that the tree builder, given
the tap alone, leaves unbuffered:

.. code-block:: text

   [INFO CTS-0901]  Latency 5902.4 - 6692.6 ps, skew 790.2 ps, largest slew at a register 8751.2 ps

Listing the gated nets as well buffered them but did not balance them
against the rest. The trees are now built from the pads, through the gates
and the copied inverters of the falling-edge capture registers, and the top
four ``core_clk`` levels, which every sink shares, are routed at double width
and spacing. Widening every ``core_clk`` net longer than 300 um instead put
the balance of the lower levels out (0.65 ns of skew). Inverters in the
tree's cell list brought the falling edge back in line with the rising one.
Vertical runs take the macro-free columns and horizontal runs over the SRAMs
take Metal5, because Metal2 and Metal4 are blocked over the macros.

=====================================  ===========  ==========  ==========
Tree (core_clk, slow corner)           Insertion    Skew,       Wire
                                       (ns)         rising      (mm)
=====================================  ===========  ==========  ==========
own trunk, tree below the tap          7.50         0.74        227
own trunk, gated nets listed           3.38         1.34        122
from the pad                           2.50         0.47        260
from the pad, long nets widened        2.66         0.65        260
from the pad, top 4 levels widened     2.51         0.51        259
as above, inverters allowed            2.50         0.54        248
=====================================  ===========  ==========  ==========

These figures are on global-route estimates and count from the clock
source. On the extracted routed chip of the last run (``13_final.log``):

==========  ======  ==================  ====================  =========
Clock       Edge    Insertion from the  Insertion from the    Skew (ns)
                    pad (ns)            source (ns)
==========  ======  ==================  ====================  =========
core_clk    rise    1.89                2.97                  0.39
core_clk    fall    2.99                3.92                  0.08
pci_clk     rise    1.55                2.63                  0.16
==========  ======  ==================  ====================  =========

The source counts the board driver of the constraints (``sg13g2_buf_8``
into the port), which takes 0.8 to 1.1 ns. The 16 falling-edge capture
registers see the clock's falling edge, which the input pad passes 0.9 ns
later than the rising edge on the slow edge that the board driver gives
it. The tree itself is symmetric (0.08 ns among them). Across both edges,
each against its own, the spread is 1.5 ns, almost all of it in the pad.

Timing repair
-------------

Setup repair after the tree is taken back by the repair itself, because the
pad-bound port paths (below) set its worst slack and no change moves them:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS -6.892, TNS -2456.0, area -1.0%):
   timed in full, it ended worse than it began.

The paths inside the chip met anyway once extracted. Hold repair, with a
margin of 0.1 ns at both corners, put in 1,050 hold cells, the SRAM inputs
among them. It leaves the PCI output enables (``u_pci_io/ad_oe_q`` to
``pci_ad``) 0.11 ns short at the fast corner, because the delay they need
comes out of an output setup window of 2 to 11 ns.

Global route
------------

The first global route after the tree overflowed 228 gcells, almost all
vertical, in the band west of the cache column and the gap between the
bank columns. The via stacks from the rails to each TopMetal1 strap were as
wide as the strap and cut Metal2 and Metal4 at every row (capacity 4 of
about 29 tracks in the gcells under a strap). Limiting them to two columns,
a placement blockage reaching 100 um below the cache column, hard blockages
in the channel mouths and derates of 0.25, 0.25, 0.05 and 0.1 on Metal2 to
Metal5 took it to one to three gcells, each a single track over:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:16 usage:17 congestion:1
     bbox = (1224.0000, 1468.8000) - (1231.2000, 1476.0000) on Layer -

That gcell lies mostly under the south-east corner of the D-cache way 1,
where the channel's wires turn north. Shifting the straps, widening the
channel by 10 um and raising the macro by a row each moved the overflow
rather than removing it. The last run left three (two in the gap between
the bank columns). The flow lets up to five through (``overflow_limit``),
and the detailed router clears them.

Routing, decap and fill
-----------------------

Decap fills every row gap of four sites or more before routing (154,093
``sg13g2_decap_8`` and 13,149 ``sg13g2_decap_4``), and plain fill cells the
rest (29,548). The channel mouths, kept free of logic during placement, are
given to decap as well. The router finished in under a minute with no
violation, and its own antenna repair left none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

``scripts/check_decap.py`` passes on the routed DEF (no row gap that takes
a decap cell, utilization 42.1%), once it measured each row segment on its
own; before that it read the cells beyond a segment that a macro splits as
gaps (425). ``scripts/check_spares.py`` passes too: 331 groups, 3.67% spare
cells, the farthest cell 141.7 um from a group, no untied input.

Timing of the routed chip
-------------------------

============  ==========  ==========  ==========  ===========  =======================
Mode          Inside,     Ports,      Hold slow   Hold fast    Worst port path
              setup (ns)  setup (ns)  (ns)        (ns)
============  ==========  ==========  ==========  ===========  =======================
func          +0.246      -6.773      +0.131      -0.109       sd_dq to fall_beat
shift         +4.623      met         +0.131      +0.060
capture       +0.246      -5.140      +0.131      +0.060       mbist to pci_gnt_n
============  ==========  ==========  ==========  ===========  =======================

Every register-to-register and SRAM path meets setup (worst 14 levels from
``u_dcache/cb_have_line`` to ``u_bufmgr/engine_user``). What fails is at the
pads, and none of it is closed by layout:

- ``sd_dq`` to ``fall_beat`` misses by 6.8 ns in func. The read window
  counts from ``sd_clk`` at its pin, which the toggle register reaches
  through the core tree and the output pad (7.4 ns in all), and the input
  adds 5.0 ns of board driver and 5.4 ns of pad on the slow edge. The plan
  budgeted 4.2 ns and 1.2 ns for the pads.
- PCI inputs miss the 7 ns setup by up to 4.1 ns, in the board driver and
  the pad, ``pci_par`` to ``perr_oe_q`` worst.
- In capture, ``pci_gnt_n[1:0]`` carry the BIST done and fail from
  ``mbist`` through about 5.5 ns of output pad against a quarter of the
  7.5 ns period.
- PCI output enables (``u_pci_io/ad_oe_q`` to ``pci_ad``) miss hold at fast
  by 0.11 ns.

Sign-off's slack and electrical checks on the same DEF (``--only
slack,electrical``, its own extraction) agree. Of 63 slack items 58 pass:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -5.2545 ns, sd_dq[9] to u_core.u_sdram_io.fall_beat[9]$_DFFE_NP_/D;
        61 of 10245 endpoints miss
   fail output_hold/func/fast_1p32V_m40C: -0.47145 ns, u_core.u_pci_io.irdy_oe_q$_DFF_PN0_/Q to pci_irdy_n;
        43 of 80 endpoints miss
   fail setup/capture/slow_1p08V_125C: -1.0045 ns, sd_dq[9] to u_core.u_sdram_io.fall_beat[9]$_DFFE_NP_/D
   fail output_setup/capture/slow_1p08V_125C: -4.0183 ns, u_core.u_mbist.done$_DFFE_PN0P_/Q to pci_gnt_n[0]

The 61 func endpoints are the 16 read capture registers and the PCI input
registers. In the electrical check only the ports fail, 118 of them with the
10 pF board load of the constraints against a 2.4 pF limit, which the
configuration's entry for the pads' outside pins does not cover. Two BIST mask pins of the D-cache column
were over the slew limit in the run before; repair now keeps a fifth of
each slew limit in hand, and they pass.

GDS
---

This section describes the fill of this run. The fill that replaced it,
and the density deck's passing result, are in ``runs/pnr/density.rst``.

``flow/gds.py`` streams the DEF with the platform's layer map and merges
the kit's cell, pad, bond pad and SRAM layouts (18 s). The kit's
``sealring.py`` adds the seal ring at the die edge, its ``filler.py`` fills
TopMetal1 and TopMetal2, and ``flow/fill.py`` tiles the rest in 11 minutes:

=========  ===========================  ===============
Layer      Tiles                        Fill (mm2)
=========  ===========================  ===============
Activ      22,078 of 3.4 x 3.4 um       0.255
GatPoly    2,966 of 5.0 x 1.4 um        0.021
Metal1     305,120 of 1.0 x 1.0 um      0.305
Metal2     837,166                      0.837
Metal3     719,876                      0.720
Metal4     987,781                      0.988
Metal5     1,128,157                    1.128
=========  ===========================  ===============

Activ and GatPoly go outside the cell outlines only, 1.5 um clear of them.
The metal tiles keep 0.45 um from the wires of their layer and stay off the
SRAMs and the pad ring. The kit's own metal fill, tried first, took 10.5
minutes and left Metal2 to Metal5 under the 25% local density in 9 to 13
windows of 800 um, and Metal2 under the 35% global density:

.. code-block:: text

   density: M2.j 1 markers
   density: M2Fil.h 13 markers
   density: M3Fil.h 9 markers

The kit's density deck (``make pnr-density``, 29 minutes) on the final GDS
still fails 16 markers. Every layer meets its global density but Metal2:

=========  ===========  ==========  ===========================
Layer      Global       Limits      800 um windows under 25%
=========  ===========  ==========  ===========================
Activ      36.7%        35 to 55%   none
GatPoly    16.2%        at least 15 none
Metal1     38.2%        35 to 60%   none
Metal2     28.2%        35 to 60%   10
Metal3     44.6%        35 to 60%   4
Metal4     46.2%        35 to 60%   1
Metal5     45.8%        35 to 60%   none
TopMetal1  51.5%        25 to 70%   none
TopMetal2  44.6%        25 to 70%   none
=========  ===========  ==========  ===========================

Metal2 carries the cells' pin access and most vias, so square tiles of
1 um with 0.45 um of clearance find little room between them. Narrow fill
along the free Metal2 tracks, down to the rule's 0.42 um, is the next step;
it was not tried.

Not done
--------

The density rules still fail on Metal2 and, in a few windows, Metal3 and
Metal4. The full DRC and LVS decks were not run on the GDS, nor the stricter
antenna deck. IR drop was not analysed. The timing views are from the
func constraints alone. Sign-off's own slack check is the
judge of the figures above, which come from the layout tool's extraction.

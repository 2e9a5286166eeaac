Density fill
============

The chip's GDS is filled by ``flow/fill.py`` after the kit's seal ring and
TopMetal fill. Activ and GatPoly are tiled outside the cell outlines as
before. Metal1 to Metal5 are now filled with the free space itself: the
area 0.45 um clear of every wire of the layer is cut by lanes of 0.45 um on
a 5.4 um grid, opened to 1 um and split into rectangles that keep 0.45 um
from each other. Each tile of 108 um is then capped, by dropping evenly
spread pieces, at 55% of Metal2 or 45% of the other layers, wires included.
Metal2 gets the higher cap because the I/O pads carry little Metal2 (about
10%) but about 80% of Metal3 to Metal5. The SRAMs keep their own Metal1 to
Metal4, the pad ring and bond pads are left as they are, and every fill
layer keeps 4.9 um from the seal ring.

Cause
-----

The earlier fill placed 1 x 1 um tiles on a 1.6 um pitch. In the routed
core the gaps between Metal2 and Metal3 wires are long strips of 1 to 3 um
whose position seldom matched the pitch, so a 100 um square in the centre
got 5% of Metal2 fill out of 30% of usable space. The kit's density deck
failed 16 markers:

.. code-block:: text

   density: Metal2      28.06%  Min = 35.00%,  Max = 60.00%
   density: M2.j 1 markers, 28.06 to 28.06%
   density: M2Fil.h 10 markers, 20.01 to 24.91%
   density: M3Fil.h 4 markers, 21.34 to 23.89%
   density: M4Fil.h 1 markers, 24.33 to 24.33%

Rules
-----

The values are those of the kit's layout rules (Rev. 0.4, sections 5.6, 5.9,
5.16 to 5.18, 5.22 and 5.25), which the deck's ``density.drc`` and
``5_18_metalnfiller.drc`` also read.

============  =====================================================  ========
Rule          Meaning                                                Value
============  =====================================================  ========
MFil.a1       Metal(n):filler width, at least                        1.00 um
MFil.a2       Metal(n):filler width, at most                         5.00 um
MFil.b        Metal(n):filler space                                  0.42 um
MFil.c        Metal(n):filler space to Metal(n)                      0.42 um
MFil.d        Metal(n):filler space to TRANS                         1.00 um
MFil.h, k     Metal1 to Metal5 in any 800 um window                  25 to 75%
M1.j, k       Metal1 global                                          35 to 60%
Mn.j, k       Metal2 to Metal5 global                                35 to 60%
AFil.g, g1    Activ global                                           35 to 55%
AFil.g2, g3   Activ in any 800 um window                             25 to 65%
GFil.g        GatPoly global, at least                               15%
TM1.c, d      TopMetal1 global                                       25 to 70%
TM2.c, d      TopMetal2 global                                       25 to 70%
Seal.b        Activ space to the seal ring                           4.90 um
============  =====================================================  ========

The fill takes 0.45 um for MFil.b and MFil.c, and 1.05 um for MFil.d. The
layout has no TRANS, nofill or NoMetFiller shapes, but they are kept out.

Results
-------

Both runs are on the same routed chip (``filled_top.gds`` of the last
whole-flow run). The global figures are from the kit's density deck
(``make pnr-density``). The window figures are the sparsest and densest of
the deck's 800 um windows, from ``flow/density_markers.py --gds``, which
gave the same windows as the deck's markers on the earlier fill.

=========  ==============  ==============  =====================  =====================
Layer      Global before   Global after    Windows before         Windows after
=========  ==============  ==============  =====================  =====================
Activ      36.72%          36.39%          33.9 to 41.2%          33.6 to 41.2%
GatPoly    16.15%          16.15%          (no window rule)       (no window rule)
Metal1     38.16%          41.81%          35.9 to 43.2%          40.3 to 43.7%
Metal2     28.06%          41.22%          20.0 to 34.3%          37.7 to 47.0%
Metal3     44.36%          51.64%          21.3 to 53.3%          34.7 to 58.7%
Metal4     46.20%          54.11%          24.3 to 54.6%          40.3 to 59.2%
Metal5     46.17%          54.54%          27.1 to 54.1%          43.1 to 59.2%
TopMetal1  51.47%          51.47%          (no window rule)       (no window rule)
TopMetal2  44.55%          44.55%          (no window rule)       (no window rule)
=========  ==============  ==============  =====================  =====================

The deck now passes with no marker (``make pnr-density`` reads its report):

.. code-block:: text

   density: Metal2      41.22%  Min = 35.00%,  Max = 60.00%
   density: 0 markers

``flow/fill.py`` takes 5.5 minutes on three processes, of which the metal
layers take 5 (the earlier fill took 11 minutes on eight threads). It writes
472,442 rectangles of metal fill into the top cell, and the GDS grows
from 134 to 157 MB. The density deck took 25 minutes on two threads. A second run of the fill from the final script gave the
same counts and areas.

Checks
------

The kit's fill tables (``metalnfiller``, ``activfiller``, ``gatpolyfiller``)
were run on the final GDS with ``run_drc.py --table``:

.. code-block:: text

   ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅

It ran 18 rules (AFil.c, c1, d, e, j, GFil.d, e, i, and MFil.c and a2 on
Metal1 to Metal5) in 6 minutes.

The first version of the new fill, without the 4.9 um from the seal ring,
had been run with the ``topmetal1filler``, ``topmetal2filler``, ``offgrid``
and ``angle`` tables (63 minutes on one thread). No fill layer was off the
5 nm grid. AFil.c1 (523) and GFil.d (1) failed, because the Activ and
GatPoly tiles, unchanged from the earlier fill, touched the seal ring's
Activ on its lower and left inner edges. They now keep 4.9 um from it,
which costs 0.3 points of Activ. Metal1 pin shapes break the grid in 8,192
places (``metal1_pin_Offgrid``): they come from the streamed DEF, before the
seal ring and fill, and are left for the GDS step.

On that first version the extra rules that the main deck leaves out were
measured on Metal1 with KLayout's own region checks: no fill under 1 um
wide (MFil.a1), closer than 0.42 um (MFil.b), nearer than 0.42 um to Metal1
or wider than 5 um. The other layers were not measured this way.

Not checked
-----------

The full main deck, the kit's extra rules deck and LVS were not run on the
filled GDS, nor ``offgrid`` and ``angle`` on the final version, nor the
sign-off command. The fill was run by hand on copies of the last run's
files, not through ``make``. Activ (36.39%) and GatPoly (16.15%) pass
with little margin, and their tiles were not changed apart from the seal
ring clearance.

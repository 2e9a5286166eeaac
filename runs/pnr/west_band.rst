Congestion beside the data cache
================================

The first layouts on the corrected board model failed the global route
stage's limit of eight overflowed gcells, which the release layout had
met with one. This record gives where the overflow stood, why it came
with the board model, and the two changes that removed it.

Where
-----

Every overflowed gcell was a vertical one in the band between the west
pads and the cache column, beside the data cache's two ways, x 317 to
446 um and y 1,188 to 1,303 um, one or two tracks over:

.. code-block:: text

   violation type: Vertical congestion
     srcs: ... net:u_core.u_dcache.dirty0\[0\] net:u_core.u_dcache.dirty1\[36\] net:u_core.u_dcache.lru\[0\] ...
     comment: capacity:21 usage:23 congestion:2
     bbox = (324.0000, 1188.0000) - (331.2000, 1195.2000) on Layer -

The nets are the data cache's dirty, LRU and valid bits and the logic
around them, whose wires turn north or south in the band to pass the
data cache ways, and the pads' wires cross them there.

Cause
-----

With the pad inputs far behind under the earlier board driver, a third
of the endpoints as timing-driven nets (``-timing_driven_nets_percentage
30``) was needed to give internal paths any weight. Once the pads met,
the same share went to internal paths, and placement packed the data
cache's state bits against the cache column.

Changes and figures
-------------------

Each row is global route of the same netlist (RTL of ``1307918``), with
the overflowed gcells after the first route and after repair.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - first route
     - after repair
   * - ``board_model_b``
     - none (a third of the endpoints, band 100 um)
     - 78
     - 92
   * - ``placement_tenth``
     - the placer's default tenth of the endpoints
     - 18
     - 7
   * - pad band trial
     - the tenth, falling-edge sinks 0.45 ns early, band 100 um
     - 26
     - 23
   * - ``pad_band_120``
     - the same with every pad band at 120 um
     - 2
     - 1
   * - cache band trial
     - the same with only the cache column at 120 um from the west pads
     - 1
     - 1

The tree change alone moved the overflow from 7 to 23, so the placement
share was not enough on its own. Moving every band to 120 um also moved
the east bank column and left 46.6 um between the bank columns, under
the floorplan's 60 um, which CI's floorplan check caught. The cache
column alone now stands 120 um from the west pads (``cache_band`` in
``flow/settings.tcl``), and the read-burst RTL's layout routed with no
overflowed gcell at all.

In ``board_model_b`` detailed routing ended with no violation despite
the 92 gcells, because the stage had been saved before its limit
stopped make, and a second make went on from it. The stage now stops
before it saves.

Not checked
-----------

The placement share was not tried between a tenth and a third, and the
band was not tried between 100 and 120 um.

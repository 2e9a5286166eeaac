Closure of the read-cut and refresh mends
=========================================

The mends of review cases 7.13 to 7.15 change the PCI target's drain and
cut, and the scheduler's refresh and row-opening terms. None of them is on
a critical path, but the new netlist moved the placement enough that
global routing no longer fitted the data cache's channel. This record gives
the four layouts that led to the flow of ``fe744eb`` and the RTL of
``f97b3e4``.

Every layout was built with ``make pnr-gds`` on seven threads in a build
folder of its own. Figures are the flow's, on its extraction of the routed
chip at the slow corner for setup and the fast corner for hold, except
where sign-off is named (``signoff run ... --only`` on the same layout).

.. list-table::
   :header-rows: 1

   * - layout
     - RTL and flow
     - between registers, before and after the ECO stage
     - what it showed
   * - 1
     - the mends of 7.13 and 7.14, the first form of 7.15 (owner's exception taken out), flow of ``65d03a9``
     - stopped at global route
     - 64 gcells over after the first route and 70 after repair, against a limit of 40, in two columns one gcell wide inside the data cache's channel
   * - 2
     - the same RTL, rail via stacks taken out of the east end of the cache channels
     - +0.125 / +0.129 ns
     - one gcell over; hold +0.101 ns; own clock check 0.476 ns of skew; sign-off's slack, electrical, parasitics and clocks passed at 150 MHz, slack at 133 MHz, and grid, IR, power, structure, crossings and equivalence at 150 MHz
   * - 3
     - RTL of ``79d468c`` (7.15 with the row-opening guard), flow of ``d851f1e``
     - +0.071 / +0.139 ns
     - one gcell over; hold +0.100 ns; own clock check 0.551 ns of skew and 2.679 ns of insertion; sign-off's slack, electrical, parasitics and clocks passed at 150 MHz and slack at 133 MHz (hold +0.098 ns); signed off in the release run of ``4b288e1``
   * - 4
     - RTL of ``f97b3e4`` (the refill port also held while five refreshes are owed), flow of ``fe744eb`` (the channel list named once, the same blockages and zones)
     - +0.238 / +0.239 ns
     - one gcell over (two after the first route); hold +0.101 ns; own clock check 0.527 ns of skew and 2.539 ns of insertion

Layout 1's congestion report named only gcells at x = 1,159 to 1,173 um
and 1,209 to 1,224 um, from y = 1,310 to 1,468 um, all horizontal and one
or two tracks over:

.. code-block:: text

   violation type: Horizontal congestion
           comment: capacity:27 usage:29 congestion:2
           bbox = (1166.4000, 1317.6000) - (1173.6000, 1324.8000) on Layer -
   overflowed gcells: 70

The channel between the data cache's two data SRAMs runs from y = 1,309.5
to 1,470.4 um, and its east end, where the wires of the SRAM pins leave
toward the core, lies at x = 1,252.5 um. The two columns are those of the
VDD and VSS straps at x = 1,170.12 and 1,220.12 um. Their via stacks down
to the Metal1 rails cross Metal2 to Metal5 at every row and take
horizontal tracks on Metal3 and Metal5, so the channel's wires lost a few
tracks in exactly those gcells. The cell count in the channel's east end
was about that of the release layout of ``6de540c`` (about 6,700 against
7,200 um2 of cells), whose first route had left three gcells over, so
the margin there had been about one track.

The grid stage now removes those stacks, with their landing shapes, in the
last 100 um of each cache channel and its halo (546 shapes). The straps
and their crossings stay, and the rails are fed from the stacks west of
the zone and in front of the channel mouth. On layout 2 sign-off's grid
check passed (11 of 11 items), and so did its IR check.

Layout 3 was signed off in the release run of ``4b288e1``. A review of the
scheduler mend then found the refill port's direct pick unguarded, and
layout 4, with that mend, is the one that the release run of ``fe744eb``
rebuilds from a fresh clone.

Not checked here: the drop of the own IR check on layouts 1 and 2, and
the kit's DRC on layouts 2 and 3 before the release run.

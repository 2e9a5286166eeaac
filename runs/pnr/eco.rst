Timing ECO on the routed chip
=============================

The flow now ends with a repair stage on the routed chip, ``flow/eco.tcl``
(``13_eco``), between detailed routing and the final stage. It extracts the
routed wires as the final stage does, times both corners, and repairs the
setup and hold misses between registers by sizing and buffering. Decap and
fill come out of the rows first, the new and resized cells are legalized
with every other cell locked, the wires of their nets are taken off,
decap and fill go back, and the router routes the changes incrementally.
With nothing to fix, the stage copies the routed chip unchanged. After it,
``flow/corner_slack.tcl`` times the routed and the repaired chip in the
flow's own constraints and in each mode, one corner a session, and
``13_eco_corners.txt`` collects the figures.

Cause
-----

Sign-off's slack run on the routed chip of the new board model failed
setup between registers at the slow corner, at one end:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.03141 ns (at least 0), u_core.u_dcache.snoop_line_q[7]$_DFFE_PP_/Q to u_core.u_dcache.snoop_match[1]$_DFFE_PP_/D; 1 of 10263 endpoints miss

The flow's own extraction read that path at +0.419 ns. On the cache's
snoop paths sign-off read 0.21 to 0.45 ns less slack than the flow:

.. list-table::
   :header-rows: 1

   * - end, slow corner
     - flow (ns)
     - sign-off (ns)
   * - ``snoop_match[1]``
     - +0.419
     - -0.031
   * - ``dirty0[34]``
     - +0.296
     - +0.084
   * - ``valid0[44]``
     - +0.540
     - +0.264

A repair aimed at zero slack in the flow's figures would see nothing to
fix, so the stage aims setup between registers at 0.5 ns
(``eco_setup_margin`` in ``flow/settings.tcl``). Hold keeps the flow's
margin of 0.1 ns.

Pad paths are left out of the repair by false paths inside the stage's
session. Their budgets come from the board, and the stage counts and
prints the ends that still miss there.

Fix and trials
--------------

The stage was run on a copy of the routed database of the new board model,
timed with a copy of the constraints of the working tree that built it,
taken after the build. These differ from this commit's in the board edges
(1.98 and 0.50 ns, and 0.30 ns at the core clock) and in a five-cycle
setup relation on the test pins.

1. The first run padded hold with 1,131 buffers for 8 ends under the
   margin (area +0.5%), because the router's hold repair also pads ends
   that meet the margin narrowly. Its option for the missed ends alone
   (``tools/README.rst``) brought that to 7 buffers.
2. The second run left one row gap of 2.40 um with plain fill alone, next
   to a resized register, and the decap check failed on it. The filler
   placement had put a wider decap cell first and left five sites for
   plain fill. The stage now lays decap into any run of plain fill wide
   enough for ``sg13g2_decap_4`` before routing, and the check passed.
3. The repair takes the wires off every net it tries, not only those it
   keeps (251 nets here, 27 kept). The stage stops if any signal net is
   left without wires after routing, and none was. The same test stopped
   a scratch session on the repaired chip once the wire of one clock net
   (``clknet_leaf_19__180_``) had been taken off.

The third run sized 8 cells (4 for setup, 4 for hold) and added 7 hold
buffers. The router found 72 violations at its first pass and none after.
The stage took 47 s, and the make step with its four corner reports and the
final stage 73 s, on 3 threads.

.. code-block:: text

   13_eco: 2 ends under setup, 8 under hold to repair
   13_eco: 15 new, resized or moved cells
   13_eco: 27 nets touched, 11 wires taken off
   13_eco: decap laid into 1 runs of plain fill
   [INFO DRT-0199]   Number of violations = 0.

Figures
-------

The flow's figures come from the one-corner sessions on the flow's
constraints. Sign-off's come from ``signoff run --only slack`` on the final
DEF, before (the routed chip as built) and after the stage. Between
registers the scan lockup latch is left out, which borrows time and always
reads zero.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - flow, setup between registers, slow (ns)
     - +0.296
     - +0.511
   * - flow, hold between registers, slow (ns)
     - +0.117
     - +0.204
   * - flow, setup between registers, fast (ns)
     - +2.496
     - +2.456
   * - flow, hold between registers, fast (ns)
     - +0.066
     - +0.101
   * - sign-off, setup in func at slow (ns)
     - -0.031 (``snoop_match[1]``)
     - +0.295 (``dirty0[34]``); ``snoop_match[1]`` +0.372
   * - sign-off, hold in func at fast (ns)
     - +0.061
     - +0.078
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - cells, area (um2)
     - 57,548, 1,008,712
     - 57,555, 1,008,772

Sign-off's slack check passed every item after the stage, setup in
capture mode included, and asked for its two pending setup rows to be
removed. Its capture-mode hold at the fast corner also moved, from -2.08 to
+0.078 ns, but that came from a change of the capture mode's SDRAM budget
between the two runs, not from the stage. The func and shift constraints
were the same in both. With the earlier budget, the flow's capture-mode
timing reads -1.965 ns at the 16 ``sd_dq`` ends at the fast corner both
before and after the stage.

In every mode, between registers, the flow's one-corner figures after the
stage are those of the flow's own constraints above, but for hold at the
fast corner in func and capture (+0.106 ns) and the shift mode's setup,
which has its own period (+18.3 ns at slow).

A second copy, whose routed chip was the repaired one, found nothing to
fix and saved the database and DEF byte for byte, and make then saw the
stage as built.

With this commit's constraints the same copy gave the same repair and the
same figures between registers at the slow corner. The pad paths then
leave 10,565 ends under setup at the slow corner and 16 at the fast
corner, which the stage leaves as they are.

The release layout (old board model), timed with this commit's
constraints, had more to repair: 65 ends under the setup margin with four
missing, and 32 under the hold margin at the fast corner. The stage sized
35 cells and added 30 hold buffers in 51 s, and the router cleared its 79
violations of the first pass. Setup between registers at the slow corner
went from -0.056 to +0.114 ns (the 0.5 ns aim was not reached), and hold
at the fast corner from +0.047 to +0.100 ns. The pad paths kept their 90
ends under hold at each corner. The decap and spare-cell checks passed on
its final DEF. Sign-off was not run on it.

Unchecked
---------

Sign-off ran only its slack check on the repaired chip. DRC, LVS, antennas
on the GDS and the electrical checks were not run on it. Of the project's
own checks, the decap, spare-cell and clock checks ran on the final DEF:
decap and spares passed, and the clock check read the same skew over both
edges as before the stage (0.787 ns, over its limit, see
``runs/verify/clock_edges.rst``).

Prefetched read throughput
==========================

The target used to burst fetched read data at one data phase in three
clocks, and Memory Read Multiple stopped after its fourth line, so a long
read streamed at under 45 MB/s. The chip bench's ``read_stream`` run reads
a region in Memory Read Multiple bursts of 64 data phases and prints
``FIGURE read_mbps`` over 200 lines after the first eight. On the RTL
before this change it printed 34.7 MB/s.

The target now drives the next word at every edge where a read phase
completes, and ``bufmgr`` streams Memory Read Multiple line after line.
This record gives the steps that set the stream's line bound and the
target's holding registers.

Burst start
-----------

With data phases on consecutive clocks, a 64-phase burst spends 64 clocks
on data, and the rest of its time goes to the delayed read's first word.
The bench's master repeats a retried read every 10 clocks. A trace of the
buffer manager showed two delays in front of the first word. The target
pushed the next request only once the released stream had drained, one
retry later than it could, and the stream sent no word of a line before
the whole line was filled.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``STREAM_LINES``
     - read_mbps
     - retried attempts in 26 bursts
   * - stream sends whole lines
     - 3
     - 82.5
     - 87
   * - stream sends whole lines
     - 2
     - 81.1
     -
   * - words sent as filled
     - 3
     - 83.8
     - 82
   * - words sent as filled, request during the drain
     - 3
     - 89.1
     - 67
   * - words sent as filled, request during the drain
     - 2
     - 93.0
     - 57

Once words go out as they are filled, one line ahead keeps the burst
supplied (17 target wait clocks in the whole run), and the second line
ahead only adds SDRAM time that the next burst's first line waits behind.
``STREAM_LINES`` is therefore 2, as the plan derives.

Pad paths
---------

Synthesis at the slow corner with ideal clocks then showed IRDY# at its
pad reaching the read FIFO's pointer through ten gates, and a core path
from the stream state through the ahead allocation into the pending
entries:

.. code-block:: text

   u_pci_cdc/u_read_data/read_bin[1]   from pci_irdy_n            slack  1.114
   u_bufmgr/g_pending[0].entry[26]     from u_bufmgr/head[49]     slack -0.652

The target now keeps two words beside the AD register and pops the FIFO
whenever a place is free, so the pads only choose the head word. The ahead
allocation takes its room from a register and waits while a posted line is
open. The same synthesis, for the frozen RTL and for this change:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells
     - 41,882
     - 42,281
   * - worst path from a PCI pad
     - 1.615 ns, IRDY# to ``ad_oe_q``
     - 1.678 ns, IRDY# to ``ad_q``
   * - worst path into ``bufmgr``
     - -0.249 ns
     - -0.129 ns

What was not checked
--------------------

The chip bench's ``refill`` run still expects read data phases three
clocks apart and fails on every phase of its 32-word burst. The bench's
protocol checker judges the read data hold rule only where its AD port is
connected, which the chip bench does not yet do. A copy of the bench with
AD connected saw the hold kept through 70 master wait clocks. The pad
paths were timed in synthesis only, not yet on a layout with the corrected
board model. The four-state check, layout and sign-off were not run on
this change.

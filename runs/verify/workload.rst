Workload with a warm copy loop
==============================

The workload run measures the write rate at the SDRAM pins while PCI posts
bursts of 64 data phases, one idle clock apart, and the processor copies a
1 KB block inside its data cache. The figure counts every line after the
first eight.

The copy loop used to start 5 us before the bursts, so its cold misses (the
init loop, then both 1 KB blocks, 140 READ bursts in all) were still being
served inside the measured window and took SDRAM time ahead of the posted
writes. The program now writes 1 to SCRATCH after its first full pass and
stops when the bench writes 2. The bench polls SCRATCH through the register
window and starts the bursts once it reads 1. Both blocks together are 64
lines, one in each set of a way, so nothing can be evicted afterwards, and the
run now fails if any READ burst falls inside the measured window.

.. code-block:: text

   workload: copy loop warm after 140 SDRAM reads
   workload: PCI side: 125.3 MB/s, 0 retries and 0 disconnects, at least 1 idle clocks between transactions
   workload: 248 lines in 63135.0 ns
   workload: 0 WRITE commands follow the previous burst directly, 736 idle SDRAM clocks between the others
   workload: 0 READ bursts in the measured window, 0 since the loop was warm, 0 WRITE bursts outside the posted region
   FIGURE write_mbps 125.7

.. list-table::
   :header-rows: 1

   * - bench
     - lines counted
     - READ bursts in the window
     - write_mbps
   * - loop started 5 us before the bursts
     - 248
     - not counted
     - 113.1
   * - bursts start once the loop is warm
     - 248
     - 0
     - 125.7

The posted bursts arrive at 125.3 MB/s on the PCI side, so PCI sets the rate
now, and the SDRAM idles about 1.5 clocks after each burst.

Posted-write throughput
=======================

The workload run streams 32 PCI write bursts of 64 data phases, one idle
clock apart, into SDRAM and prints ``FIGURE write_mbps`` over the lines
after the first eight. The specification asks for at least 125 MB/s. With
slow DEVSEL# a burst takes 68 PCI clocks, so PCI itself delivers at most
125.5 MB/s, and the SDRAM, which writes a row-hit line in 32 core cycles,
must then idle about one SDRAM clock per line.

The run on commit ``a305632`` printed 113.1 MB/s. This record traces where
the time went. Since commit ``2ea7152`` the bench starts the bursts only
after the copy loop's first pass, and the run prints 125.7 MB/s.

How it was measured
-------------------

The chip testbench was built under a monitoring top kept in the build
folder, which logs the inbound FIFO, the pending lines and snoop state of
``bufmgr``, the scheduler queue, the write staging and every SDRAM command
on each core cycle. A copy of the bench, also kept in the build folder,
takes the delay between starting the processor and the first burst as a
plusarg. The run itself is deterministic, and seeds 1 to 5 give the same
figures.

Cause
-----

On that commit the bench started the bursts 5 us after the processor,
while the copy loop was still in its first pass, so its refills (the source
block written by the first loop and the write-allocated destination block)
fell inside the measured window. The scheduler serves reads ahead of writes, as
the plan requires, so each refill puts two read bursts and a two-clock
read-to-write turnaround between write lines. Those lines are the ones
whose fetches lie 68 core cycles apart instead of 32.

About 39 refill lines fall in the window, roughly 14% of the SDRAM time.
The SDRAM was busy with data on 97 to 99% of its clocks throughout, so the
writes fell behind. The backlog filled the eight pending lines of
``bufmgr`` and the four queue entries, the inbound FIFO backed up, and the
target disconnected.

.. code-block:: text

   cycle    data busy   WRITE   READ   target inbound free < 3 (PCI clocks)
   15000      97%         53       8      0
   18000      99%         54       8     11
   19000      92%         54       4     87
   22000      99%         52      10     32
   23000      97%         51      10     71

The same run with the processor started 60 us or more before the bursts
has no refill in the window, and no part of the path from the PCI pins to
the SDRAM pins loses time. The target never inserts a wait state (the
inbound FIFO shows at least 6 free entries), no transaction is retried or
disconnected, every posted line is snooped and queued 6 to 8 core cycles
after it closes, and the write bursts of a line follow each other directly.
The 241 idle SDRAM clocks are the gaps in which the SDRAM waits for PCI,
one per line on average, as computed above.

The scheduler's own bench confirms the rate without PCI: a row-hit stream
of 32 staged write lines runs at 133.3 MB/s with no gap after the first
line.

The bench counts idle SDRAM clocks between WRITE commands as
``int'(gap + 0.5)``, and the cast rounds again, so every gap of exactly
eight clocks is counted as nine. A copy of the bench with the rounding
corrected counts 717 idle clocks for the run that printed 1,218, and the
figures below are counted that way.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - write_mbps
     - PCI side
     - retries, disconnects
     - idle SDRAM clocks per WRITE
   * - workload as committed, bursts 5 us after start
     - 113.1
     - 110.7 MB/s
     - 12, 12
     - 1.45 (2.46 as the bench counts)
   * - bursts 40 us after start
     - 125.3
     - 124.6 MB/s
     - 0, 1
     - 0.52
   * - bursts 60 us or more after start
     - 125.7
     - 125.3 MB/s
     - 0, 0
     - 0.49

Pending lines
-------------

A deeper pending FIFO in ``bufmgr`` was tried, since the target disconnects
once eight posted lines wait for their snoop or queue entry although more
than 100 buffer lines are free. At 16 entries the disconnects in the runs
with a few refills left in the window went away (bursts 35 us and 40 us
after start: 125.3 MB/s on the PCI side, none retried), but the figure at
the SDRAM pins did not change, because there the refills take the same
SDRAM time. A synthesis of ``bufmgr`` alone at the slow corner grew from
9,255 to 10,274 cells (1,649 to 1,881 registers), so the change was not
kept.

.. list-table::
   :header-rows: 1

   * - bursts after start
     - pending depth
     - write_mbps
     - PCI side
     - retries, disconnects
   * - 20 us
     - 8
     - 110.3
     - 110.7 MB/s
     - 13, 11
   * - 20 us
     - 16
     - 111.1
     - 115.2 MB/s
     - 10, 6
   * - 35 us
     - 8
     - 120.8
     - 113.4 MB/s
     - 6, 13
   * - 35 us
     - 16
     - 120.8
     - 125.3 MB/s
     - 0, 0
   * - 40 us
     - 8
     - 125.3
     - 124.6 MB/s
     - 0, 1
   * - 40 us
     - 16
     - 125.3
     - 125.3 MB/s
     - 0, 0

Changes
-------

No logic in the posted path was changed, since none was found to lose
time. The unit benches were extended instead:

- ``bufmgr_tb`` posts three bursts of 64 words at one word every four core
  cycles and checks that the inbound FIFO never holds more than two words
  and that every line is queued within 32 cycles of its last word. Snoops
  go one at a time, so a longer time would let lines pile up at PCI rate.
- ``sdram_sched_tb`` ties the scheduler's ``stop`` input low, which it had
  left open.
- The pad phase assertions in ``sdram_io`` are also disabled while
  ``rst_n`` is low. A simulation that starts from random register values
  could see the check fire before the first reset edge.

What was not checked
--------------------

The figure of 125 MB/s holds only while the processor keeps out of SDRAM
during the window. With 125.5 MB/s at most from PCI, the margin is about
0.5 MB/s. No logic of the posted path changed, so the chip was not
synthesized for this record. The ``reset_core`` run failed at the time on
DQM after the fall of ``rst_n``, which the record on DQM around a core
reset covers.

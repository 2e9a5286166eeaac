Prefetched read stream
======================

The ``read_stream`` run of the chip bench measures how fast a PCI master
reads SDRAM through the bridge's delayed, prefetched reads. The master
sends Memory Read Multiple bursts of 64 data phases from sequential lines
at 0x0010_0000, which nothing has written, so each word holds the SDRAM
model's own address-derived value. The bench copies those values into its
reference model before the stream and checks every word read. The run
prints ``FIGURE read_mbps``, which sign-off reads as ``bench_read_mbps``
(goal at least 90 MB/s).

How it is measured
------------------

A monitor at the PCI pins records, for every word of a Memory Read
Multiple, the first address phase that names it and the data phase that
moves it. The rate covers the 200 lines after the first eight: their bytes
over the time from the start of the first address phase at line 8 to the
end of the data phase of the last word of line 207. The run fails if a
word in that range crossed the pins other than once.

The master repeats a retried read at once and, after a disconnect,
continues the burst at the next word as a new read. It holds REQ# through
a burst that it completes, so the next burst needs no new arbitration, and
releases REQ# as soon as the target asserts STOP#, so that REQ# is
deasserted in the clock before the idle clock and in the idle clock, as
PCI requires after a retry. A disconnect is treated the same way. When
STOP# comes with the last data phase, REQ# stays released for one more
clock after the idle clock.

Result on the present target
----------------------------

On commit ``c98a1e0`` (RTL of ``f5b8bf2``):

.. code-block:: text

   read_stream: 162 attempts, 110 retried and 52 disconnected by the target, 0 words differ
   read_stream: 5.17 idle clocks ahead of each attempt after the first burst
   read_stream: measured stream: 6400 bytes in 184320.0 ns, 3.84 clocks per data phase
   FIGURE read_mbps 34.7

The figure is well below the goal, as the interface specification of this
target predicts. A Memory Read Multiple fetches to the end of the fourth
line, so each burst of 64 data phases is two delayed reads of 32 words, and
the repeat of each bursts at one data phase in three clocks. A PCI trace of
one delayed read in the window shows where its 123 clocks go:

.. list-table::
   :header-rows: 1

   * - step
     - PCI clocks
   * - from the previous read's last data phase to the first address phase
     - 7
   * - first attempt, retried, to the next address phase (slow decode, STOP#, end, 5 idle)
     - 10
   * - second attempt, retried
     - 10
   * - repeat, from its address phase to the last of 32 data phases, disconnected with the last
     - 96

The five idle clocks after each retry are the arbiter's: REQ# is sampled
through the pad registers, the grant passes through a clock with no owner
when it parks on the bridge and again when it returns, and GNT# leaves
through a pad register. A retry will cost the same 10 clocks with a target
that bursts at one data phase per clock, which is about a tenth of a burst
of 64 phases, so the number of retries before the fetched data arrives
decides much of the figure there.

Faults
------

Each fault was built in a scratch copy of the RTL and run with this
bench. Neither was committed.

.. list-table::
   :header-rows: 1

   * - target
     - read_stream
     - read_mbps
   * - as committed
     - pass
     - 34.7
   * - AD bit 17 inverted on Memory Read Multiple data
     - fail, 64 of 64 words differ in the first burst
     - not judged
   * - Memory Read Multiple fetching one line instead of four
     - pass
     - 20.9

The second fault breaks the specification's fetch depth, which this run
does not check, because the target under development fetches further. It
shows only that the figure follows the target.

Stress part
-----------

After the measured window the run checks, each against the reference
model:

.. list-table::
   :header-rows: 1

   * - case
     - check
   * - 2 bursts with master wait states (IRDY# deasserted 1 to 3 clocks after a quarter of the phases)
     - every word, and at least one wait clock seen by the master model and by the protocol checker
   * - bursts of 13 words from a line start and 20 words from word 5, ended by the master, each followed by a read of the next word
     - every word, and the first attempt of the next read is retried
   * - 4 bursts while the processor misses on three lines in each of eight cache sets, with a posted line after each burst and, for every other burst, one more between the first attempt and its repeat
     - every word, the posted lines read back, the processor's sums in SDRAM, and at least one processor READ burst in that time
   * - a line 2 lines ahead and one 12 lines ahead of a burst, posted after its first attempt, at once and 3 us later
     - the near line reads old or new word by word, with the new words first, the far line reads new, and a later read of the near line reads new

The write-ahead case follows the interface specification's ordering table
(a PCI write then a PCI read of the same bytes returns the written data)
and its statement that fetched data is a copy of memory as of the fetch.
The near line's read began before the write, so either value is allowed.
The present target returned the new line in both cases, because the stream
of a delayed read ends before a line with a later posted write. The rate
with this traffic is printed as ``FIGURE read_mixed_mbps`` (32.0 MB/s),
which is not a goal.

What did not run
----------------

The run takes 426 us of simulated time on the present target, of which
the SDRAM's 100 us wait after reset is a quarter and the measured window
194 us. At 90 MB/s the window alone takes 74 us, so the run cannot stay
under 150 us. It has not been run on netlists. The run is the bench's
thirteenth, and sign-off's design check, which accepts twelve, fails on
that count.

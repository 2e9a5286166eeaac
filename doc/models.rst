Protocol models
===============

Two Murphi models check the coherence and ordering rules of the data cache,
``bufmgr`` and ``sdram_sched`` at the smallest size at which requests
collide. ``model/messages.m`` models the units as state machines that
exchange messages, and reports any message that arrives in a state that
does not expect it. ``model/dcache_pipeline.m`` models the data cache one
core clock at a time, with its tag and data SRAMs, flops, store buffer,
miss and copy-back registers and snoop port. Both are checked with Rumur.

Running the models
------------------

You need the ``rumur`` package and a C compiler. From the repository root,
run::

   make -f model/model.mk model

Each run writes its model, verifier and log to ``build/model/``. The
verifier is compiled with ``-O2 -mcx16`` and runs on one thread, with a
limit of five minutes. A run that times out, crashes or prints no summary
fails. CI does not run the models.

Every rule that the models had to adopt has a switch at the top of its
model, true for the adopted rule. ``make model`` checks the adopted rules,
which must find no error, and then turns each switch off in turn. Each of
those variants must report its own error, so a model that stops finding a
known fault fails too. The counterexample trace is at the end of the
variant's log.

What is checked
---------------

Every write gets a version number, and a ghost copy of memory records the
latest version of each word in the order in which writes take effect. A
processor store takes effect in M2, a posted PCI line when its snoop acts,
and a PCI read is served as of its snoop.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - A buffer line is allocated only when no user holds it, and every fill, drain and copy finds its line still allocated to it. Every buffer line is free when the models are idle.
   * - data
     - Every load returns the latest version, a valid cache line and the store buffer always hold the latest version, a PCI read returns the line as of its snoop, and SDRAM holds the latest version of every line that is not dirty in the cache when the models are idle.
   * - order
     - SDRAM is never written with an older version. A processor access never returns or overwrites a word that an earlier posted PCI write still owes it after a register write or a master completion has been taken.
   * - deadlock
     - At any point the processor and PCI may stop starting new work. From then on a state that is not idle and has no successor (message model) or only itself as successor (pipeline model) is a deadlock.

Rumur's own liveness check was tried first and was far too slow at these
sizes, so deadlock freedom is checked through the drain rule above. A
mutant that withholds ``snoop_release`` while draining is reported as a
deadlock by both models (621 and 1,837 states).

Message model
-------------

The model contains the processor with one way of the data cache, the miss
and copy-back registers and the snoop port, ``bufmgr`` with its buffer
lines, snoop order and read stream, the scheduler queue, SDRAM, the PCI
target and the PCI master's completion. Both SDRAM lines map to the cached
set, so every miss to one evicts the other. The scheduler picks any entry
that has no older entry to the same line, which covers every row-hit and
read-first order.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - chip
   * - SDRAM lines
     - 2, symmetric
     - 524,288
   * - words per line
     - 2, a word stands for a byte of the byte enables
     - 8
   * - versions per word
     - 0 and 1
     - any data
   * - buffer lines
     - 3, one kept for copy-backs
     - 128
   * - queue entries
     - 2
     - ``QUEUE_DEPTH``
   * - inbound FIFO
     - 1 message
     - several
   * - PCI transactions in flight
     - one posted line and one delayed read of one line
     - as the buffer allows
   * - register writes
     - one, the run bit, which releases the processor
     - any

The model leaves out FENCE.I, the instruction cache, prefetch beyond one
line and the release of a prefetched line when a later write to it is
queued, register reads, processor stores to PCI, writes with no byte
enabled, resets, refresh and all timing. The snoop handshake is folded into
single steps (``snoop_valid`` with ``snoop_ready``, ``snoop_done`` with
the action, the queue entry with ``snoop_release``). With one posted line
and one read in flight, PCI can hold only two buffer lines, so the case in
which PCI holds every line but the reserved one is not reached. That
deadlock is argued under the copy-back rule below instead. FENCE.I was
left out to keep the run under five minutes.

Pipeline model
--------------

One rule is one core clock. Other rules stand for the processor putting an
instruction into E and for ``bufmgr`` and the scheduler: a snoop request, a
copy-back line grant, a queue entry and a pick, and ``snoop_release``. The
data SRAM has one port, given in this order: refill word, victim copy,
snoop copy, M1 read, store buffer drain. A new snoop takes the tag SRAM in
its first cycle, and E does not advance then.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - chip
   * - ways
     - 2, with tags, valid, dirty and LRU
     - 2
   * - lines of the set
     - 3, the third only loaded to force evictions and not checked
     - 8,192
   * - words per line
     - 2, processor accesses to word 0, both checked throughout
     - 8
   * - copy of a line
     - 2 SRAM reads
     - 4 reads of 64 bits
   * - refill, queue entry to first word
     - at least 3 cycles, then one word a cycle
     - at least 10 cycles at a row hit
   * - store buffer
     - 1 entry
     - 1 entry

The model leaves out the processor's own ordering between E and W, FENCE.I,
the instruction cache and tag write timing. SDRAM is read and written as
each request enters the queue, which is safe because the message model
checks that the queue keeps the order of one line. Its refill margin
(3 cycles for 2 reads) is tighter than the chip's (10 cycles for 4 reads).

Rules decided
-------------

Rules whose origin is the plan, a review finding or a review case are
confirmed by the models. The others were not stated in the plan and were
found or had to be chosen while writing the models. Each one is a switch.

.. list-table::
   :header-rows: 1

   * - switch
     - rule
     - origin
   * - ``SNOOP_WAITS_FOR_REFILL``
     - A snoop that finds its line in the miss register after the refill has entered the queue waits until the refill and its access complete, then acts by the ordinary table. A refill that has not entered the queue yet is held by the snoop stall, and the snoop acts first.
     - O1, the second sentence decided here
   * - ``FREE_AFTER_LAST_USER``
     - A buffer line is freed only when the PCI transfer, ``bufmgr`` and every queue entry that fills or drains it have released it.
     - O2, L3
   * - ``STALL_UNTIL_RELEASE``
     - From ``snoop_ready`` to ``snoop_release`` every processor access to ``snoop_line`` stalls, refill requests included.
     - review case 1
   * - ``REG_WRITE_WAITS``
     - A register write from PCI takes effect only when no earlier posted line is outside the scheduler queue.
     - L2
   * - ``DONE_WAITS``
     - ``IN_MASTER_DONE`` is handed to the processor only when every earlier posted line has been snooped and queued.
     - review case 2
   * - ``COPYBACK_LINE_FIRST``
     - ``bufmgr`` keeps one buffer line that only ``cb_alloc`` can take, and a refill with a dirty victim is requested only after the copy-back line is allocated.
     - review case 3
   * - ``SAME_LINE_ORDER``
     - The scheduler never passes an older entry to the same line.
     - plan
   * - ``MISS_WAITS_FOR_COPYBACK``
     - A miss waits until the copy-back register is empty, that is until the last victim is in the queue.
     - found by the message model
   * - ``SNOOP_CHECKS_M2``
     - The snoop waits while M2 or the store buffer holds a store to its line, checked on every cycle it waits.
     - O4
   * - ``M2_USES_VALID_FLOPS``
     - M2 decides hit or miss with the valid flops of its own cycle, not with a copy taken in M1. A store whose line was invalidated after M1 becomes a miss.
     - found by the pipeline model
   * - ``M1_READS_WHEN_ADVANCING``
     - M1 reads the tag and data SRAMs in the cycle it advances to M2. It keeps no SRAM output across a stall.
     - found by the pipeline model
   * - ``VICTIM_COPY_FIRST``
     - The victim copy has the data SRAM port ahead of a snoop copy, the pipeline and the store buffer, so it ends before the first refill word.
     - decided here
   * - ``VICTIM_NOT_SNOOPED``
     - A miss whose victim way holds the line of a snoop in progress waits until ``snoop_release``.
     - found by the pipeline model

Three interface points were also fixed. ``snoop_ready`` stays low from one
snoop's compare to its ``snoop_release``, so only one snoop is in progress.
A delayed read released before its snoop is dropped from the snoop order
and its line freed, while one released after its snoop is still filled and
then freed. A new ``IN_MEM_READ`` is taken only after the previous read
stream has ended with ``last``.

Without the reserved copy-back line, PCI can take every buffer line with
posted lines whose snoops wait for a dirty victim to be queued, while the
victim waits for a copy-back line. The reserved line breaks that cycle,
because a copy-back line is always freed when its write retires.

Results
-------

The figures are from one ``make -f model/model.mk model`` run on one core,
which took 7.5 minutes in all.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time
   * - messages, adopted rules
     - no error
     - 10,196,444
     - 172 s
   * - messages, ``SNOOP_WAITS_FOR_REFILL`` off
     - SDRAM holds the latest data when idle (invariant)
     - 56,574
     - 0 s
   * - messages, ``FREE_AFTER_LAST_USER`` off
     - read fills a buffer line that was given away
     - 3,568
     - 0 s
   * - messages, ``STALL_UNTIL_RELEASE`` off
     - load returned stale data
     - 18,193
     - 0 s
   * - messages, ``REG_WRITE_WAITS`` off
     - load overtook a posted write
     - 4,386
     - 0 s
   * - messages, ``DONE_WAITS`` off
     - load overtook a posted write
     - 34,834
     - 0 s
   * - messages, ``COPYBACK_LINE_FIRST`` off
     - refill data would overwrite a dirty victim that has no copy-back line
     - 38,839
     - 0 s
   * - messages, ``MISS_WAITS_FOR_COPYBACK`` off
     - load returned stale data
     - 189,915
     - 2 s
   * - messages, ``SAME_LINE_ORDER`` off
     - load returned stale data
     - 20,487
     - 0 s
   * - pipeline, adopted rules
     - no error
     - 4,071,756
     - 38 s
   * - pipeline, ``SNOOP_CHECKS_M2`` off
     - SDRAM holds the latest data when idle (invariant)
     - 1,752,788
     - 14 s
   * - pipeline, ``M2_USES_VALID_FLOPS`` off
     - store hit on a line that is no longer in the cache
     - 168,016
     - 1 s
   * - pipeline, ``M1_READS_WHEN_ADVANCING`` off
     - cached line holds the latest data (invariant)
     - 791,050
     - 6 s
   * - pipeline, ``STALL_UNTIL_RELEASE`` off
     - refill returned stale data
     - 102,703
     - 1 s
   * - pipeline, ``COPYBACK_LINE_FIRST`` off
     - refill word overwrites a dirty victim that is not copied out
     - 1,693,154
     - 14 s
   * - pipeline, ``VICTIM_COPY_FIRST`` off
     - refill word overwrites a dirty victim that is not copied out
     - 2,219,061
     - 17 s
   * - pipeline, ``VICTIM_NOT_SNOOPED`` off
     - snoop copies a line that has left the cache
     - 997,188
     - 7 s

Counterexamples
---------------

Each trace below is the shortest one that the variant reports, and each
names the bench case that should reproduce it at the pins. In these cases
A, B and C are SDRAM lines of one data cache set (for example 0x4000,
0x4800 and 0x5000), the processor runs a program loaded over PCI, and it
writes what it observed to a result area that the testbench reads over PCI
after STATUS.HALTED. When a case needs a PCI write to land during a
processor miss, the program first writes a marker over PCI (a master cycle
to the testbench at 0x4000_0000), and the testbench sweeps the start of its
own transaction over 0 to 40 PCI clocks after the marker. Every case must
pass on RTL that follows the adopted rules.

.. list-table::
   :header-rows: 1

   * - variant
     - trace
     - bench case
   * - ``SNOOP_WAITS_FOR_REFILL`` off
     - A store misses word 0 of A and its refill is issued. PCI posts word 1 of A, its snoop meets the miss register and marks the line to be dropped. The refill arrives, the store merges and the line is left invalid. The posted line reaches SDRAM with word 1 only, so the store is lost.
     - Store to word 0 of A (not cached) right after the marker, PCI writes word 1 of A at swept times, then PCI reads A. Both words must hold the new values.
   * - ``FREE_AFTER_LAST_USER`` off
     - PCI starts a delayed read of A, which is snooped and queued as an SDRAM read. The master abandons the read, the line is freed, and the read still queued fills a line that is no longer its own. With a dirty A the same happens to the copy-back of the read line (O2).
     - Processor dirties A. PCI reads A with Memory Read Multiple and disconnects after one data phase (and separately never repeats a retried read), followed at once by posted bursts to 16 other lines. PCI then reads every line back and checks it.
   * - ``STALL_UNTIL_RELEASE`` off
     - A load misses A. PCI posts word 0 of A, and the snoop finds nothing to do. Before the posted line is queued, the refill takes the queue entry, reads the old SDRAM data and the load returns it while the posted write has already taken effect. A later eviction of a dirty A would also write the old word over PCI's.
     - PCI keeps the queue full with bursts to other lines while it posts a new value to word 0 of A. The program evicts and reloads A in a loop until it sees the new value, then stores to word 1 of A and halts. The loop must end, and PCI must read both new words from A.
   * - ``REG_WRITE_WAITS`` off
     - PCI posts word 0 of A and then sets CONTROL.RUN. The run bit takes effect while the posted line waits for its snoop. The processor misses A and reads the old SDRAM data.
     - Boot with a full buffer: PCI writes the program and 128 further data lines in back-to-back bursts, and sets CONTROL.RUN in the transaction right after the last data line. The program checks the last data line and writes pass or fail.
   * - ``DONE_WAITS`` off
     - The processor reads PCI. PCI posts word 0 of A and then completes the processor's read. The completion is handed over while the posted line waits, and the processor's next miss on A reads the old data.
     - The testbench, as a PCI target at 0x4000_0000, retries the processor's read, posts a new value to A as a master, and then completes the read. The program loads A right after the read returns and must see the new value.
   * - ``COPYBACK_LINE_FIRST`` off
     - A store dirties A, then a miss on B requests its refill before the victim A has a copy-back line. The refill data arrives and would overwrite A, which has not been copied out.
     - The program dirties A and C, then loads B, while PCI posts bursts that hold every buffer line. The processor must not hang, and A and C must reach SDRAM (PCI reads them back after FENCE.I).
   * - ``MISS_WAITS_FOR_COPYBACK`` off
     - A store dirties A. A miss on B evicts A, and its copy-back waits for a queue entry. The refill of B completes, the program misses on A again, and the new refill of A enters the queue ahead of the copy-back and reads the old data.
     - Store to A, load B and C (A is evicted), load A at once, while PCI keeps the queue busy. The load of A must return the stored value.
   * - ``SAME_LINE_ORDER`` off
     - PCI posts word 0 of A, which is queued. The processor misses A, and the scheduler picks the refill ahead of the older write to A.
     - Scheduler case in the unit bench: a write to A behind row hits to another bank, then a refill of A. The refill must return the written data.
   * - ``SNOOP_CHECKS_M2`` off
     - A and B are cached and clean. A store to A goes to the store buffer and a store to B sits in M2. PCI posts word 1 of B, and its snoop acts in the cycle in which the store to B leaves M2 for the store buffer. The line is invalidated under the store, which then drains into an invalid way.
     - Load A and B, then two back-to-back stores to word 0 of A and word 0 of B right after the marker, while PCI writes word 1 of B at swept times. PCI then reads B and must find both new words.
   * - ``M2_USES_VALID_FLOPS`` off
     - A load misses A. PCI posts word 1 of A, and its snoop waits for the refill. A store to word 0 of A reads the tags in M1 while the refill completes. The snoop invalidates A in the same cycle, and the store reaches M2 with a stale hit.
     - A load of A that misses, followed directly by a store to word 0 of A, right after the marker, with PCI writing word 1 of A at swept times. PCI then reads A and must find both new words.
   * - ``M1_READS_WHEN_ADVANCING`` off
     - A load misses A while a store to A waits in M1, which has already read the tags and seen a miss. After the refill the store advances with that stale miss and refills A into the other way, so A is cached twice.
     - A load of A that misses followed directly by a store to A. Exactly one SDRAM read of A must appear at the SDRAM pins, and later loads of A must return the stored value.
   * - ``VICTIM_COPY_FIRST`` off
     - Stores dirty A and B in the two ways. PCI reads B, and its snoop starts copying B. A load of C picks A as its victim, and the refill is queued and issued at once. The snoop copy keeps the port, the victim copy gets one word, and the first refill word overwrites A. In the chip the margin is 10 cycles against 4 victim reads and up to 4 snoop reads, which is too little to rely on.
     - The program stores to A and B, then loads C right after the marker, while PCI reads B at swept times. PCI then reads A and B and must find the processor's data.
   * - ``VICTIM_NOT_SNOOPED`` off
     - A PCI read snoop is copying dirty A when a miss on C picks A's way as its victim. The refill overwrites A before the snoop has copied every word.
     - The program dirties A, loads B (so A is least recently used), then loads C right after the marker, while PCI reads A at swept times. The PCI read must return the processor's data, and so must a later PCI read.

In the pipeline model, ``COPYBACK_LINE_FIRST`` off and
``STALL_UNTIL_RELEASE`` off report the same faults as in the message model,
cycle by cycle, and the same bench cases cover them.

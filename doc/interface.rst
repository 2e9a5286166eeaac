Zillah-HBMC interface
=====================

Zillah-HBMC connects a 32-bit 33 MHz PCI bus to one x16 SDR SDRAM and
carries its own RV32I processor. A PCI master writes a program into SDRAM
through the memory window, sets the run bit through the register window,
and the processor then runs from SDRAM address 0. This page describes what
you see at the pins and registers. It is complete enough to write a
testbench from.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - function
   * - ``core_clk``
     - in
     - core clock, 150 MHz (6.667 ns) or 133.33 MHz (7.5 ns) by speed grade, 45 to 55% duty cycle
   * - ``rst_n``
     - in
     - core reset, asynchronous, active low
   * - ``test_mode``
     - in
     - 0 in functional operation, 1 for scan and memory test
   * - ``pci_clk``
     - in
     - PCI clock, 33.33 MHz (30 ns), asynchronous to ``core_clk``
   * - ``pci_rst_n``
     - in
     - PCI reset (RST#), asynchronous, active low
   * - ``pci_ad[31:0]``, ``pci_cbe_n[3:0]``, ``pci_par``
     - inout
     - PCI address, data, command and byte enables, parity
   * - ``pci_frame_n``, ``pci_irdy_n``, ``pci_trdy_n``, ``pci_devsel_n``, ``pci_stop_n``
     - inout
     - PCI control, sustained tri-state (the board holds them high)
   * - ``pci_perr_n``
     - inout
     - PCI data parity error
   * - ``pci_req_n[1:0]``
     - in
     - requests of the two external PCI masters
   * - ``pci_gnt_n[1:0]``
     - out
     - grants to the two external PCI masters
   * - ``sd_clk``
     - out
     - SDRAM clock, ``core_clk`` divided by two (75 MHz or 66.67 MHz)
   * - ``sd_ras_n``, ``sd_cas_n``, ``sd_we_n``
     - out
     - SDRAM command
   * - ``sd_ba[1:0]``, ``sd_a[11:0]``
     - out
     - SDRAM bank and address
   * - ``sd_dqm[1:0]``
     - out
     - SDRAM byte masks (``sd_dqm[1]`` for ``sd_dq[15:8]``)
   * - ``sd_dq[15:0]``
     - inout
     - SDRAM data

The SDRAM's CS# is tied low and CKE high on the board. IDSEL, SERR#,
INTx# and the 64-bit extension are not pinned out, so the bridge has no
PCI configuration space and never asserts SERR#.

Pin timing
----------

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
   * - PCI, against ``pci_clk`` at its pin
     - 7 ns setup, 0 ns hold
     - valid 2 ns to 11 ns after the edge
   * - SDRAM, against ``sd_clk`` at its pin
     - ``sd_dq`` valid from 8.0 ns to 4.5 ns after the launching edge, as seen at the chip (6 ns access time, 2.5 ns hold, 1 ns of board flight each way)
     - 1.5 ns setup and 0.8 ns hold around the rising edge of ``sd_clk``

Every output is specified into 9.5 pF. The input budgets hold for board
edges of 1 to 4 V/ns at every 3.3 V input, and of 0.15 to 0.30 ns (20 to
80%) at ``core_clk`` (``doc/plan.rst``, Board model).

Clocks and resets
-----------------

The core and PCI clock domains reset independently. ``rst_n`` resets the
processor, caches, buffer manager, scheduler and registers. ``pci_rst_n``
resets the PCI target, master and arbiter. The crossing FIFOs between the
domains are cleared synchronously by both sides together, so a short reset
pulse on either pin is stretched until both sides have stopped using them.
A second ``rst_n`` pulse shorter than a core clock that starts within 16
core clocks after the core leaves reset may be ignored.

.. list-table::
   :header-rows: 1

   * - reset
     - what you see
   * - ``rst_n`` alone
     - The PCI target retries every access to its windows (STOP# without TRDY#) until the core is out of reset, and the arbiter keeps granting the bus. The retries start by the sixth PCI clock edge after ``rst_n`` falls (by the eleventh when it falls within 14 core clocks after an earlier core reset ended), and a data phase whose TRDY# is already asserted still completes when the master asserts IRDY#. Posted writes accepted before then but not yet written to SDRAM may be lost, whole bytes at a time: a byte in SDRAM holds either its old or its new value. No SDRAM command starts later than five core clocks (33.3 ns at 150 MHz, 37.5 ns at 133 MHz) after ``rst_n`` falls, except the second burst of a line whose first burst has already been issued, and the SDRAM samples it one core clock later. DQM is high from the end of the last burst that started after ``rst_n`` fell until the next command. ``sd_clk`` ends its high phase and stops low while the core is in reset, and starts again when the core leaves reset. The processor stays held until the run bit is set again, and the registers return to their reset values. The SDRAM is initialised again (a wait of 7,500 SDRAM clocks, precharge, two refreshes, mode register) before the first access.
   * - ``pci_rst_n`` alone
     - Every PCI output enable turns off at once. Posted writes already accepted still reach SDRAM. A delayed read in progress is dropped. Processor accesses to PCI space complete with all ones and set STATUS.MASTER_ABORT. The processor keeps running.
   * - both
     - Everything resets at once.

No port accepts a transfer while the logic behind it is in reset. The
first access after a reset ends may come in the first clock after it.

A ``pci_rst_n`` pulse shorter than the handshake is stretched. The PCI side
leaves reset, and its outputs may drive again, at most 19 PCI clocks after
the pin rises when no posted write waits in the crossing. Posted writes
that wait are first taken by the core, which adds the time it needs for
them: 14 PCI clocks for the slowest mix of a full crossing found in
simulation while the SDRAM runs, and up to the SDRAM's initialisation
(about 100 us) right after a core reset. Until the PCI side leaves reset
the chip grants the bus to no one and claims nothing, so an access gets no
DEVSEL# and ends in master abort.

PCI target
----------

The bridge decodes two windows, fixed because the bridge has no
configuration space.

.. list-table::
   :header-rows: 1

   * - window
     - PCI addresses
     - maps to
   * - memory
     - 0x0000_0000 to 0x00FF_FFFF
     - SDRAM bytes 0x00_0000 to 0xFF_FFFF
   * - register
     - 0x0100_0000 to 0x0100_0FFF
     - the registers below, offset = address bits [11:0]

The target claims Memory Read, Memory Read Line, Memory Read Multiple,
Memory Write and Memory Write and Invalidate (taken as Memory Write) in
these windows, and nothing else. Its inputs are registered at the pads, so
it asserts DEVSEL# with slow decode timing. It deasserts DEVSEL#, TRDY# and
STOP# in the clock after the last data phase, and once it has asserted
TRDY# or STOP# it keeps them asserted through a master's wait states until
the phase completes. Only linear burst order bursts.
A memory command with ``pci_ad[1:0]`` not zero is disconnected after its
first data phase.

Memory writes are posted. The target takes one data phase per clock while
it has buffer space, and disconnects (STOP#) when it runs out. A burst may
cross lines and is disconnected at the end of the memory window. Each
byte written reaches SDRAM exactly once, and bytes whose byte enable was
deasserted are not changed in SDRAM. Register writes take one data phase
and are then disconnected.

Reads are delayed transactions. The first attempt is retried, and the
bridge fetches the data. A repeat of the same command at the same address
then bursts from the fetched data at one data phase per clock. The target
asserts TRDY# with DEVSEL# once the first word has arrived, and at every
edge where a read data phase completes it drives the next word on AD and
keeps TRDY# asserted. A word that arrives while the master holds IRDY#
deasserted is driven with TRDY# at once, and once TRDY# or STOP# is
asserted, AD, TRDY# and STOP# hold until the phase completes.

.. list-table::
   :header-rows: 1

   * - command
     - data fetched
   * - Memory Read, Memory Read Line
     - from the start word to the end of its 32-byte line
   * - Memory Read Multiple
     - from the start word on, line after line, until the transaction ends or the memory window ends
   * - register read
     - one word

Memory Read Multiple fetches ahead of the burst. The bridge holds two
buffer lines of the stream, and up to 14 more words on their way to the
pads. It frees each line once its last word has gone toward the target, and
then fetches the next line. When the transaction ends, up to three lines
past the line where it ended have been fetched and go untaken, and up to
two of them, the stream's buffer lines, can still be queued for SDRAM. They
complete, in up to two line times (480 ns), before the first line of the
master's next read, so a
larger bound would cost latency at the start of every burst. A bound of one
line would give wait states at every refresh or row change. The plan
derives the bound.

SDRAM delivers a row-hit line in exactly the time that PCI takes to
transfer it, so the target inserts wait states (TRDY# deasserted with
IRDY# asserted) only where the fetch falls behind, for example after a
refresh. If the next word has not arrived by the seventh clock after the
last completed data phase, the target asserts STOP#, so that the phase
completes as a disconnect without data on the eighth clock.

The target asserts STOP# with TRDY# on the last fetched word, and retries
the repeat while the first word has not arrived. The bridge holds one
delayed read at a time, and retries every other read until that one
completes, is released by a disconnect or by the master's end, or is
discarded. Fetched words that were not transferred are then dropped, and
a line that was queued but not yet transferred is freed once SDRAM has
filled it. A delayed read whose master does not repeat it within 2^15 PCI
clocks is discarded and sets STATUS.DISCARD.

Each fetched line is a copy of memory as of its fetch. A memory write
that the target takes while a delayed read waits for its repeat, and that
enables a byte in the read's start line or a later line, ends the read's
data before the lowest such line. The repeat then asserts STOP# with TRDY#
on the last word before that line. A write to the start line ends the
delayed read as soon as the write is taken, without setting
STATUS.DISCARD, so the repeat is retried as a new read that fetches the
written data. The end goes by line, so it also applies to a written line
that was fetched after the write. A register write that the target takes
while a delayed read of the same register waits for its repeat, and that
enables any byte, ends that read in the same way. A write to another
register does not end it: the read returns the register as it was when the
bridge read it.

An address phase with a parity error is not claimed (DEVSEL# stays
deasserted) and sets STATUS.PARITY_ERROR. A data phase of a write that the
target accepts with bad parity asserts PERR# two clocks later and also
sets STATUS.PARITY_ERROR. Its data is written as received, to memory or to
a register. The bridge drives PAR one clock after every
address or data phase that it drives.

PCI master and arbiter
----------------------

The processor reaches PCI through these addresses.

.. list-table::
   :header-rows: 1

   * - processor address
     - PCI cycle
   * - 0x4000_0000 to 0x4000_FFFF
     - I/O Read or I/O Write at address bits [15:0]
   * - 0x8000_0000 to 0xFFFF_FFFF
     - Memory Read or Memory Write at the same address
   * - 0x1000_0010 (CFG_DATA)
     - Configuration Read or Configuration Write at the address in CFG_ADDR, driven as written

Every access is one data phase with the byte enables of the processor's
load or store. Writes are posted in a two-entry FIFO, and the store
completes for the processor once it is in the FIFO. Reads wait for the
data, and never pass an earlier posted write. A cycle with no DEVSEL#
within five clocks ends in master abort. A master or target abort returns
all ones to a read and sets STATUS.MASTER_ABORT. A retry repeats the cycle.

The target of a write reports bad data parity on PERR# two clocks after
the data phase (PCI Local Bus Specification, revision 2.3, section
3.7.4.1). From release 1.1 the bridge records it. When a data phase of a
write that the bridge masters completes at clock edge k, without retry or
abort, PERR# sampled asserted at edge k+2 sets STATUS.PARITY_ERROR. PERR#
that is asserted earlier and held through edge k+2 counts. PERR# at any
other edge, after a read, or during a retried or aborted write sets
nothing. Release 1.0 ignores PERR# from other agents.

The arbiter grants the bus round robin among the bridge and the two
external masters on ``pci_req_n[1:0]`` and ``pci_gnt_n[1:0]``. With no
request it parks the bus on the bridge, which then drives AD, C/BE# and
PAR.

SDRAM
-----

One 128 Mbit x16 SDR device (four banks of 4096 rows of 512 columns) is
connected. CAS latency is 2 and the burst length 8, sequential. Commands
change on the falling edge of ``sd_clk`` and are sampled on its rising
edge.

.. list-table::
   :header-rows: 1

   * - SDRAM byte address bits
     - use
   * - [23:12]
     - row
   * - [11:10]
     - bank
   * - [9:1]
     - column

When the core leaves reset the bridge waits 7,500 SDRAM clocks with NOP (100 us at 75 MHz), precharges all banks,
issues two auto refreshes and loads the mode register (0x023: burst length 8, sequential, CAS latency 2).
The SDRAM samples the precharge at the 7,503rd rising edge of ``sd_clk``
after ``rst_n`` rises from a long reset. A short pulse is stretched until
the PCI side has acknowledged the stop, four PCI clocks after the last entry
that it sent toward the core, so with posted writes on the bus and no
bridge cycle under way the precharge comes by the 7,550th rising edge. A refresh is
owed every SD_REFRESH.t_refi SDRAM clocks. A refresh may wait while row
hits are queued, but is issued once five are owed, so that no row stays
open longer than about 78 us (69 us at 150 MHz). Every bank is precharged before each
refresh. No more than five are owed while SD_REFRESH.t_refi is at least
20 + tWR + tRP SDRAM clocks. A shorter interval, down to 24 clocks, lets a
sixth fall due while a forced refresh waits for the line in flight. After a
write that lowers t_refi, the next refresh still waits a quarter of the old
value, so until then up to eight can be owed, and the intervals past eight
are not made up.

Each 32-byte line moves as two bursts of eight. A cache refill starts with
the burst that holds the requested word, at that word, so its words arrive
in wrap order within each 16-byte half. Write bursts carry DQM for bytes
that are not written. Requests are reordered for row hits, but never past
an older request to the same line.

Registers
---------

The registers are 32 bits wide, at PCI 0x0100_0000 plus the offset and at
processor address 0x1000_0000 plus the offset. Writes honour the byte
enables. Unlisted offsets read as zero and ignore writes. Bits not listed
read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - read only
     - 0x5A48_0002
     - bits [31:16] 0x5A48 name the design, bits [15:0] the release (0x0001 for 1.0, 0x0002 for 1.1)
   * - 0x004
     - CONTROL
     - read, write
     - 0
     - bit 0 RUN releases the processor from reset, bit 1 BIST_START starts the memory test when written with 1 (reads 0)
   * - 0x008
     - STATUS
     - read, write 1 to clear
     - 0
     - bit 0 HALTED (read only, 0 while RUN is 0), bit 1 MASTER_ABORT, bit 2 PARITY_ERROR, bit 3 DISCARD, bit 4 BIST_DONE (read only), bit 5 BIST_FAIL (read only)
   * - 0x00C
     - CFG_ADDR
     - read, write
     - 0
     - address of configuration cycles
   * - 0x010
     - CFG_DATA
     - processor only
     -
     - a processor access runs a configuration cycle; a PCI read returns 0 and a PCI write is ignored
   * - 0x014
     - SCRATCH
     - read, write
     - 0
     -
   * - 0x020
     - SD_TIMING
     - read, write
     - 0x0522_5322
     - in SDRAM clocks: tRCD [3:0], tRP [7:4], tRAS [11:8], tRC [15:12], tWR [19:16], tRRD [23:20], tRFC [27:24]
   * - 0x024
     - SD_REFRESH
     - read, write
     - 0x0000_0409
     - t_refi [11:0], SDRAM clocks between refreshes owed (1033 is 15.5 us)

Timing registers take effect for commands issued after the write.

STATUS.PARITY_ERROR is set by each of these, and stays set until software
writes 1 to it:

- an address phase of another master with bad parity,
- a data phase with bad parity that the bridge receives and answers with
  PERR# (a write into the bridge or the data of a read that it masters, whose
  load returns the data as it came),
- from release 1.1, PERR# from the target of a write that the bridge
  masters, as given under PCI master and arbiter.

A set and a clear in the same clock leave the bit set. A reset of either
domain alone sets nothing. PARITY_ERROR and DISCARD come from the PCI clock
domain and show in STATUS within four PCI clocks of the address or data
phase that sets them (of the expiring clock for DISCARD), so a STATUS read
by PCI or by the processor that starts four PCI clocks after that phase
returns the bit set.

Processor
---------

The processor is RV32I with FENCE.I and the counters (``rdcycle``,
``rdtime``, ``rdinstret`` and their high halves). It is held in reset
while CONTROL.RUN is 0 and starts fetching at address 0 when RUN is set.
CONTROL.RUN leaves both caches as they are, so new code loaded over code
that has run is fetched only after the old program has executed FENCE.I
or ``rst_n`` has reset the core. ECALL and EBREAK stop it and set
STATUS.HALTED. It has no interrupts and
no other traps. Misaligned loads and stores are not supported.

.. list-table::
   :header-rows: 1

   * - processor address
     - target
   * - 0x0000_0000 to 0x00FF_FFFF
     - SDRAM, through 4 KB two-way instruction and data caches with 32-byte lines
   * - 0x1000_0000 to 0x1000_0FFF
     - registers
   * - 0x4000_0000 to 0x4000_FFFF, 0x8000_0000 to 0xFFFF_FFFF
     - PCI, uncached
   * - anything else
     - reads return all ones, writes are dropped

The data cache is write-back and write-allocate, and PCI memory accesses
snoop it, so PCI always sees the processor's stores and the processor sees
PCI's writes. The instruction cache is not snooped: after writing code,
or after PCI has written code that was executed before, run FENCE.I. A
FENCE.I writes every dirty data line back to SDRAM (the lines stay in the
cache) and empties the instruction cache.

Ordering
--------

Requests meet on one address or resource in these cases.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - PCI write to a line that the processor has modified
     - SDRAM receives PCI's bytes, and the processor's bytes in the rest of the line. Later processor loads see PCI's bytes. A write whose data phases enable no byte changes nothing, does not snoop, and leaves the line dirty in the data cache.
   * - PCI read of a line that the processor has modified
     - PCI reads the processor's data.
   * - processor store to a line while a PCI write to it is being posted
     - The store takes effect either before the PCI write (and PCI's bytes win) or after it (and the store wins), never partly. A processor load then returns the value of whichever came last.
   * - PCI read and processor stores that it did not see
     - The order is free: the read returns the line either with or without each such store, byte for byte consistent with one order.
   * - two PCI writes to one byte
     - The later one is in SDRAM.
   * - PCI write, then PCI read of the same bytes
     - The read returns the written data.
   * - PCI write to memory, then PCI write to a register
     - The register write takes effect after the memory write has reached the point where the processor sees it (for example the RUN bit after a program load).
   * - PCI device writes memory, then the processor reads that device over PCI
     - When the processor's read returns, every earlier posted PCI write is visible to the processor.
   * - processor store to PCI, then processor load from PCI
     - The load is issued on PCI after the store.
   * - processor store to PCI, then processor store to a register
     - The order is free. The register store can take effect while the PCI write is still posted or being retried.
   * - PCI register access and processor register access
     - Each takes effect whole, in the order they reach the register bus. When they arrive together the PCI access goes first.
   * - refill and copy-back of the same line
     - SDRAM always holds the newest data, and a refill never returns data older than a copy-back queued before it.
   * - data cache refill and instruction cache refill, both lines in one SDRAM row
     - The refill requested first reaches SDRAM first, and the data cache's when both are requested in the same cycle, also while both wait for a full scheduler queue. Where the next code line misses too, a load that misses at instruction 0 to 6 of its code line (counted from 0) therefore reads the data line first, and a load that is the line's last instruction (7) reads the code line first. For lines in different rows the scheduler's row-hit rule decides, and the order is free.

Test mode
---------

With ``test_mode`` at 1 the PCI pads carry test functions and every other
PCI output is turned off.

.. list-table::
   :header-rows: 1

   * - pad
     - test function
   * - ``pci_ad[7:0]``
     - scan inputs of chains 0 to 7
   * - ``pci_ad[15:8]``
     - scan outputs of chains 0 to 7, driven
   * - ``pci_req_n[0]``
     - scan enable, active high
   * - ``pci_req_n[1]``
     - memory test start, active high
   * - ``pci_gnt_n[0]``, ``pci_gnt_n[1]``
     - memory test done, memory test failed

Scan shift runs at 25 MHz on ``core_clk`` and ``pci_clk``. Capture may
pulse ``core_clk`` at its functional rate, and you compare the scan outputs
only while shifting, so no sooner than two core clock periods after the last
capture edge. The memory test flags change once a test, and you read them
no sooner than two core clock periods after they change. The resets come
straight from their pins in test mode. The memory test runs March C- on all
ten SRAMs.

The SDRAM pins are undefined in test mode. ``sd_clk``, the command,
address and DQM pins follow whatever the scanned registers and the open
clock gates give, and ``sd_dq`` may be driven, so the SDRAM can receive any
command and its contents are not kept. The SDRAM is initialised again after
the next ``rst_n`` in functional operation.

Performance
-----------

PCI write bursts of 64 data phases into SDRAM, one idle clock apart,
reach at least 125 MB/s at the SDRAM pins, counted over 200 lines after
the first eight, while the processor runs a loop inside its data cache.
Memory Read Multiple bursts of 64 data phases from one master, each a
delayed read at the address where the previous ended and repeated at once
after its retry, reach at least 90 MB/s at the PCI pins, counted over 200
lines after the first eight, while the processor is held (CONTROL.RUN at 0).
A row-hit refill without contention brings the first word to the processor
within 14 core cycles of the miss request at the cache's memory port.

Zillah-HBMC design plan
=======================

Zillah-HBMC is a host bridge and SDRAM controller for CompactPCI controller
boards. A 32-bit 33 MHz PCI bus (master, target and arbiter), an RV32I
processor with 4 KB instruction and data caches, and one x16 SDR SDRAM share
four SRAM buffer banks, and a scheduler reorders SDRAM accesses for row
hits. The chip is built flat on IHP SG13G2 inside a 100-pad ring. One
layout is signed off as two speed grades, with core clocks of 150 MHz
(6.667 ns) and 133.33 MHz (7.5 ns). What you see at the pins and registers
is in ``interface.rst``, and the signals between the units are in
``units.rst``.

Level and names
---------------

There is one level, ``zillah_chip``, which holds the pad ring and
``zillah_core``. Nothing is hardened separately: 31,000 cells and ten SRAMs
place and route flat in minutes, and one level keeps the clock tree, the
power grid and timing in one database. Each speed grade has its own
sign-off configuration, which includes that grade's limits from the
specification and a common file with the layout, corners, crossings and
macros:

.. list-table::
   :header-rows: 1

   * - grade
     - configuration
     - limits
   * - 150 MHz
     - ``signoff/zillah_chip_150.toml``
     - ``signoff/zillah_chip_150.limits.toml``
   * - 133 MHz
     - ``signoff/zillah_chip.toml``
     - ``signoff/zillah_chip.limits.toml``

Both include ``signoff/zillah_chip.common.toml``. The constraints take the
grade's core period from the environment variable ``CORE_PERIOD`` (6.667
or 7.5), and 6.667 ns without it, the grade at which synthesis and the
layout flow close the chip. Sign-off sets it from each mode's ``vars``.
Shift keeps its 40 ns clocks and takes only the crossing bound from it.

.. list-table::
   :header-rows: 1

   * - kind
     - names
   * - modes
     - ``func``, ``shift``, ``capture``
   * - clocks
     - ``core_clk`` (pin ``core_clk``), ``pci_clk`` (pin ``pci_clk``), ``sd_clk`` (generated on the output ``sd_clk``)
   * - resets
     - ``rst_n`` (core domain) and ``pci_rst_n`` (PCI domain), asynchronous, active low
   * - port prefixes
     - ``pci_*``, ``sd_*``, and ``core_clk``, ``rst_n``, ``test_mode``

Units
-----

Each unit is one module in one file under ``rtl/``. The cell figures are
the planned sizes after synthesis, before scan, clock tree and repair
buffers, and are compared with the synthesized netlist in ``runs/``.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
     - planned cells
   * - processor
     - ``cpu_pipeline``
     - core
     - RV32I, seven stages, register file in flops
     - 9,000
   * - instruction cache
     - ``icache``
     - core
     - 4 KB, two ways, 32-byte lines
     - 1,500
   * - data cache
     - ``dcache``
     - core
     - 4 KB, two ways, write-back, write-allocate, snoop port
     - 3,000
   * - crossbar
     - ``xbar``
     - core
     - routes requests to memory, PCI master or registers; AHB-Lite master
     - 1,200
   * - configuration
     - ``cfg_regs``
     - core
     - AHB-Lite slave with the SDRAM, PCI, BIST and status registers
     - 800
   * - buffer manager
     - ``bufmgr``
     - core
     - line ownership, snoop ordering, bank rotation for three ports
     - 3,000
   * - scheduler
     - ``sdram_sched``
     - core
     - queue of ``QUEUE_DEPTH`` lines, bank table, timing counters, refresh
     - 4,000
   * - SDRAM pad logic
     - ``sdram_io``
     - core
     - command and write staging, read capture, forwarded clock
     - 700
   * - PCI target
     - ``pci_target``
     - PCI
     - posted writes, delayed and prefetched reads
     - 1,400
   * - PCI master
     - ``pci_master``
     - PCI
     - processor accesses to PCI memory, I/O and configuration space
     - 900
   * - PCI arbiter
     - ``pci_arbiter``
     - PCI
     - round robin over the bridge and two external masters
     - 200
   * - PCI pad logic
     - ``pci_io``
     - PCI
     - pad registers, parity, output enables, test use of the pads
     - 1,000
   * - PCI crossing
     - ``pci_cdc``, ``async_fifo``
     - both
     - inbound, read-data and processor-request FIFOs, event crossing
     - 1,500
   * - memory test
     - ``mbist``
     - core
     - March C- on all ten SRAMs through their test ports
     - 1,500
   * - clocks and resets
     - ``clock_reset``
     - both
     - reset sequencing of the two domains, test-mode bypass
     - 300

SRAMs, clock gates, synchronizers and test-mode selections sit behind the
wrappers ``sram_256x64``, ``sram_64x64``, ``sram_256x32``, ``clock_gate``
(around ``sg13g2_slgcp_1``), ``sync_2ff`` and ``test_mux`` (around
``sg13g2_mux2_1``, so that case analysis on ``test_mode`` cuts the unused
input). ``QUEUE_DEPTH`` in ``zillah_pkg`` was planned at 8, to be set from 4
to 12 after trial synthesis to come nearest 31,000 cells. Trial synthesis
gave 42,029 cells at 8 and about 550 cells an entry, so it is set to 4, and
the chip synthesizes to 41,902 cells (RTL of ``1307918``), 35% above the estimate, and to
42,281 with the full-rate read bursts (release run of ``f972975``), 36% above it; the data
cache, buffer manager and crossing came out at about twice their planned
sizes (``runs/synth/trial.rst``). Layout adds spare cells, clock buffers and
hold buffers at the SRAM inputs.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
   * - ``u_icache/u_way0``, ``u_way1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - one way each, 64 sets of four 64-bit words
   * - ``u_icache/u_tags``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - both ways' 21-bit tags of a set
   * - ``u_dcache/u_way0``, ``u_way1``, ``u_tags``
     - as the instruction cache
     - data cache
   * - ``u_bufmgr/u_bank0`` to ``u_bank3``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 128 lines; word ``w`` of line ``L`` in bank ``w mod 4`` at ``{L, w[2]}``

Valid, dirty and LRU bits are flops, so invalidation and cleaning never
wait for an SRAM port. Each wrapper gates its macro's clock on an access,
ties ``A_DLY`` to 1, and registers the macro's output beside it. The
macro's clock-to-output is about 5.2 ns at the slow corner at a clock slew
of 0.15 ns (5.47 ns with 5% on-chip variation). That leaves about 1.0 ns of
a 6.667 ns cycle for the wire, the clock offset and the register's setup
after 0.2 ns of uncertainty, so no logic stands between the macro and that
register, and a read returns its data two cycles after the request. SRAM
input hold at the slow corner is 1.0 ns for data and mask and up to 1.4 ns
for the address, so the SRAM clock slew is held near 0.15 ns and hold
buffers are expected on every SRAM input.

In cycle ``t`` the buffer port ``p`` owns bank ``(p + t) mod 4``, so the
PCI, SDRAM and processor ports each move one word a cycle without
conflict. PCI and SDRAM each need only one word every four core cycles.

A macro's clock runs only in the cycles that access it. The wrapper's
clock gate opens for a functional access (``men``) and for a memory test
access to the macro that the test has selected (``bist_en`` and
``bist_men``), and drives both ``A_CLK`` and ``A_BIST_CLK``. The kit's
model takes its enables from the ``A_BIST_*`` pins while ``A_BIST_EN`` is
high and from the functional pins otherwise, and does nothing at an edge
where the selected memory enable is low. ``A_WEN`` and ``A_REN`` are
therefore free while ``A_MEN`` is low, and the design leaves one of them
high (the caches and buffer banks drive ``A_REN`` as the inverse of
``A_WEN``). The test enables ``A_BIST_MEN``, ``A_BIST_WEN`` and
``A_BIST_REN`` go to all ten macros at once and are free while
``A_BIST_EN`` is low.

At every rising core clock edge with ``test_mode`` low, from the first
release of ``rst_n`` on, each of the ten macros is in one of these states,
where a dash means that the pin is free. Both clock pins rise at that edge
exactly when the state is an access.

.. list-table::
   :header-rows: 1

   * - state
     - ``A_BIST_EN``
     - ``A_MEN``
     - ``A_WEN``, ``A_REN``
     - ``A_BIST_MEN``
     - ``A_BIST_WEN``, ``A_BIST_REN``
     - clock pins
   * - idle
     - 0
     - 0
     - --
     - --
     - --
     - no rise
   * - read
     - 0
     - 1
     - 0, 1
     - --
     - --
     - rise
   * - write
     - 0
     - 1
     - 1, 0
     - --
     - --
     - rise
   * - selected for test, idle
     - 1
     - 0
     - --
     - 0
     - --
     - no rise
   * - test read
     - 1
     - 0
     - --
     - 1
     - 0, 1
     - rise
   * - test write
     - 1
     - 0
     - --
     - 1
     - 1, 0
     - rise

The model would take ``A_WEN`` and ``A_REN`` both high as a write-through
and both low as a clocked access that does nothing, and neither is used.
Start the memory test only while the processor is held or halted and no
PCI memory access is in progress, because a functional access to a macro
under test would be lost. In test mode every clock gate is open and each
macro clocks every cycle.

The chip bench checks these states at the macros' pins in every run, on
the RTL and on the netlists. The macro models in ``tb/models/sram_macros.v``
wrap the kit's behavioral core with a pin checker, and sign-off takes them
as the three macros' models. The checker samples the pins at the rising
edge of the bench's core clock and counts the clock pin rises of that
edge. The ``workload`` run also requires that no macro clocks or has
an access in a window of 2 us once the processor has halted and PCI is
idle. Every run prints each macro's clock and access counts.

Processor
---------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - F1
     - next PC, instruction cache SRAM address
   * - F2
     - SRAM access, output registered
   * - D
     - tag compare, way select, decode, register read
   * - E
     - ALU, branch resolution, data cache SRAM address
   * - M1
     - data cache SRAM access
   * - M2
     - tag compare, way select, load alignment, store hit
   * - W
     - register write

Branches are predicted not taken and resolve in E. Loads forward from M2,
so a dependent instruction waits two cycles. The processor is held in reset
until CONTROL.RUN is set, and then fetches from SDRAM address 0. Store hits
go to a one-entry store buffer, which writes the data SRAM in a cycle that
the pipeline does not read it, and loads forward from it. The caches block
on a miss. A miss with a dirty victim first takes a copy-back buffer line,
then requests its refill, and reads the victim into the copy-back line
during the CAS latency, so the copy-back is queued after the refill.
FENCE.I writes back every dirty data line, which stays valid and clean,
and then empties the instruction cache.

Refill latency
--------------

A row-hit refill brings the critical word to the processor port within 14
core cycles of the miss request at the cache's memory port (cycle 0). The
SDRAM command slot comes every other core cycle, and the figure in
brackets applies when the request just misses one.

.. list-table::
   :header-rows: 1

   * - end of cycle
     - event
   * - 0
     - the crossbar writes the scheduler queue
   * - 1 (2)
     - pick in the command cycle, result in the pad register on the edge where ``sd_clk`` falls
   * - 2 (3)
     - the SDRAM samples READ on the rising edge of ``sd_clk``
   * - 4 (5)
     - the SDRAM launches the first beat (CAS latency 2)
   * - 7 (8)
     - first beat captured on the falling core edge 2.5 cycles after its launching edge, then registered on the rising edge
   * - 9 (10)
     - second beat, the critical word complete
   * - 10 (11)
     - the word registered at the processor port

That leaves three cycles for retiming registers between the SDRAM pads and
the processor.

SDRAM scheduler
---------------

One 128 Mbit x16 device is assumed (4 banks, 4096 rows, 512 columns). CAS
latency is fixed at 2 and the burst length at 8. A line is two bursts, so a
row-hit line takes 16 SDRAM clocks (32 core cycles), which matches PCI's
one data phase per clock: 32 bytes in eight PCI clocks is 133 MB/s, and a
burst of 64 data phases with one idle clock and the address phase is 127
to 129 MB/s.

Requests enter the queue in arrival order. Each entry holds bank, row,
column, direction, buffer line or refill target, age, and registered flags
(row hit, bank ready, blocked by an older entry to the same line). The
flags are updated in the cycle between picks when the bank table changes,
an entry retires or a timing counter expires. One command is picked per
SDRAM clock, in one core cycle, by a priority encoder over the flags in
age order:

- A row hit goes before an older row miss, but never before an older
  access to the same line.
- Reads go before writes to other lines. An entry passed over eight times
  goes next.
- ACTIVATE and PRECHARGE for other banks issue during the current burst.
- A write is eligible only once its first four words and masks are staged
  in ``sdram_io``, and the next write line is staged while the current
  line's second burst issues.
- A free-running timer adds one refresh owed every SD_REFRESH.t_refi
  SDRAM clocks (1,033 at reset: 15.5 us at 66.67 MHz, 13.8 us at 75 MHz).
  A refresh waits for the current line and may be postponed while row hits
  are queued, but is forced when five are owed. After each refresh the next
  waits at least a quarter of the SD_REFRESH.t_refi in force at that
  refresh, also when five are owed.
- While five are owed no line starts, so a forced refresh waits only for
  the line in flight. No row is opened then, nor while four are owed and
  the fifth falls due within tRCD and a burst, so that the access that
  opens a row has that long to reach its column command. A forced refresh
  closes every row, also one held open for the access that opened it.

The refresh limit of five keeps a row that row hits hold open within the
100 us maximum tRAS of some makers' parts (5 x 15.5 us = 77.5 us at the
longer interval), and the refresh period within 64 ms: (4096 + 5) x 15.5 us
= 63.6 ms. Timing parameters are registers and take effect for later
commands. Their reset values suit a 143 MHz-class part (tRAS of at most
40 ns) at either grade, and the integration notes give the value to write
for a slower part. After reset the scheduler waits 7,500 SDRAM clocks
(100 us at 75 MHz, 112.5 us at 66.67 MHz), precharges all banks, issues
two refreshes and loads the mode register. Release 1.0 counted 6,667
clocks, which is only 88.9 us at 75 MHz, so release 2.0 counts 7,500. This
is the one intended change of function in 2.0: at 133 MHz the SDRAM becomes
ready 12.5 us later than in release 1.1. tWR is counted from a write
burst's last data with the SD_TIMING of that clock, so a change of t_wr
also holds for a burst already on the bus.

Read prefetch
-------------

A repeat of a delayed read bursts at one data phase per clock. The PCI
target keeps the next two words in holding registers beside the AD
register and pops the crossing FIFO whenever one is free. FRAME# and IRDY#
at the pads only select between holding and advancing: the AD load, the
head of the holding registers, and TRDY#, STOP# and DEVSEL# for the next
edge. Every other decision, and the FIFO's pointers, use registered
values. A phase that completes without a next word leaves TRDY#
deasserted, and a word that arrives later is driven at once. After seven
clocks without one the target asserts STOP#, so that the phase completes
on the eighth clock as PCI's subsequent latency rule asks.

Memory Read Multiple streams line after line. ``bufmgr`` holds at most
``STREAM_LINES`` buffer lines of the stream, set to 2 (the line being
sent and one ahead). A line takes 240 ns both on the bus and from SDRAM
at a row hit, so the stream never gains on the bus once it has started,
and each loss of SDRAM time lowers its head start for the rest of the burst.
Each word is sent as soon as its fill has written it. The head start at
the beginning of a burst is then the words queued between the bank and the pads
(4 in ``bufmgr``, 8 in the crossing FIFO and 2 in the holding registers,
so 14 words or 420 ns) plus the lines ahead, less the time from freeing a
line to the first word of the next line in its bank. That time is about
15 core cycles for allocation, snoop and queue entry and 8 for the first
command and CAS latency, so about 170 ns (an estimate). The losses in a
burst of 64 data phases (1.9 us) are at most one refresh (tRP, tRFC and
tRCD at their reset values, 9 SDRAM clocks or 135 ns), a row change that
is not hidden (60 ns) and a line of processor traffic in the queue
(240 ns), 435 ns in all.

.. list-table::
   :header-rows: 1

   * - ``STREAM_LINES``
     - head start at the beginning of a burst
     - SDRAM time spent on lines not taken at the end of a burst
   * - 2
     - 420 + 240 - 170 = 490 ns
     - up to 720 ns
   * - 3
     - 420 + 480 - 170 = 730 ns
     - up to 960 ns
   * - 4
     - 420 + 720 - 170 = 970 ns
     - up to 1,200 ns

A line leaves the buffer once its words have gone toward the pads, well
before they are sent, because 14 words queue past the buffer. When a burst
ends, the words in flight (up to 14, nearly two lines) and the
``STREAM_LINES`` buffer lines can all lie past the last word taken, so up
to ``STREAM_LINES`` + 1 lines past the line where the burst ended have been
fetched, 720 ns of SDRAM time for two and one line time more for each
further line. Up to two of them, the stream's buffer lines, can still be
queued for SDRAM, and the master's next read then waits up to two line times
(480 ns) for them.

Two lines cover the losses above with 55 ns to spare. A third line would
add a line time of head start, but a master that reads a long region in bursts
ends every burst with its lines ahead still queued, and the next read's
first line then waits behind them, up to 720 ns instead of 480 ns. Between
bursts the bridge has no means to keep those lines, because a delayed read
ends with its transaction.

Coherence and ordering
----------------------

PCI memory accesses snoop the data cache. The snoop reads the tag SRAM (the
pipeline stalls that cycle) and compares the tags, the miss register, the
copy-back register, the store in M2 and the store buffer. A posted line is
queued only after its snoop completes.

.. list-table::
   :header-rows: 1

   * - PCI access
     - data cache state
     - action
   * - write
     - line clean
     - invalidate
   * - write
     - line dirty
     - copy the line into the posted line under the inverse of PCI's byte mask, then invalidate
   * - read
     - line dirty
     - copy the line into the read line, queue it as a copy-back, and keep the line clean
   * - either
     - store in M2 or store buffer to the line
     - drain the store, then act
   * - either
     - refill of the line in flight
     - wait until the refill and its access complete, then act
   * - either
     - victim of the line not yet queued
     - wait until the copy-back is queued

From the snoop's compare until the posted line, or the copy-back of a
dirty read, is in the scheduler queue, every processor access to that line
stalls, refills included. Without that stall a refill could take a queue
entry ahead of a posted line that had already taken the dirty data.

Requests enter the scheduler in arrival order, and the scheduler never
passes an older access to the same line, so a copy-back or posted line
that arrived earlier reaches SDRAM first. Every PCI message reaches the
core through one inbound FIFO in bus order. A PCI register write, and the
completion of a processor read from PCI, take effect only when no earlier
posted line still waits for its snoop or its queue entry. The read
completion rule is PCI's own ordering rule: a read completion pushes the
posted writes ahead of it.

A buffer line is freed only when every user has released it: the PCI
transfer, and each queue entry that fills or drains it. One buffer line is
kept for copy-backs, so a buffer full of posted lines never blocks a dirty
victim. Prefetched read data is a copy of SDRAM as of its snoop. The
stream of a delayed read ends in ``bufmgr`` before any line to which a later
posted write has been queued, and the PCI target ends the read's data before
the lowest line that a memory write reached while the read waited for its
repeat, which also covers the words already on their way to the pads. A
write to a register that a delayed read waits to return ends that read. The order between a PCI read and processor stores that
it did not snoop is free. The instruction cache is not snooped.

The protocol models in ``model/`` check these rules before the RTL of
``dcache``, ``bufmgr`` and ``sdram_sched``. What they contain and what they
found is in ``models.rst``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func and capture, 150 MHz grade
     - func and capture, 133 MHz grade
     - shift
   * - ``core_clk``
     - pad
     - 6.667 ns
     - 7.5 ns
     - 40 ns
   * - ``pci_clk``
     - pad
     - 30 ns
     - 30 ns
     - 40 ns
   * - ``sd_clk``
     - output pin, from the toggle register
     - 13.334 ns
     - 15 ns
     -

The SDRAM interface runs on ``core_clk`` with a phase bit. The toggle
register ``sd_clk_toggle`` drives the ``sd_clk`` pad and stands among the
SDRAM pad registers, so the forwarded clock and the data share clock
arrival and pad type. Outputs change only on the core edge where
``sd_clk`` falls, and the SDRAM samples them one core period later. Read
data is captured by falling-edge registers 2.5 core cycles after the
``sd_clk`` edge that launched it, and registered again on the rising edge.
These multicycle relations are declared in the constraints with their
reasons, and RTL assertions prove that the pad registers load only in
their phase. Crossings between ``core_clk`` and ``pci_clk`` and the
asynchronous resets are bounded at one core period of the grade.

Setup uncertainty is 0.2 ns and hold uncertainty 50 ps, with 5% on-chip
variation. Timing holds at the slow corner (1.08 V, 125 C), and hold also
at the fast corner.

The duty cycle of ``core_clk`` at its pin must lie between 45% and 55%.
Paths between the two edges of ``core_clk`` (rise to fall and fall to
rise, setup and hold) are therefore timed with the falling edge moved by
5% of the period each way: 0.333 ns at 150 MHz and 0.375 ns at 133 MHz.
The read capture registers are the main case. The constraints add this
figure to the uncertainty of those edge pairs, in the func and capture
modes and in the layout flow, and paths from rise to rise or fall to fall
keep the plain uncertainty. ``runs/synth/duty_cycle.rst`` shows the slack
of each kind of path move by exactly that figure.

Board model
~~~~~~~~~~~

Every interface budget is stated at the chip's pins, so the board appears
in the constraints only as the load on each output and the edge at each
input, with no driving cell ahead of the pin. Every output and
bidirectional port drives 9.5 pF. With the pad's own 0.27 to 0.29 pF this
stays inside the 10 pF at which the pads' delay tables end.

Input edges come from the interfaces. PCI's 3.3 V signalling allows output
slew rates of 1 to 4 V/ns, and the PCI clock has the same range. The SDRAM
data outputs are taken to lie in the same range. Over 20 to 80% of 3.3 V
(1.98 V) that is 1.98 ns for the slowest edge and 0.50 ns for the fastest.
The core clock must come from a clock driver with edges of 0.15 to 0.30 ns
(20 to 80%), because the input pad's falling delay grows with the edge
(0.68 ns at the slow corner for the fastest edge in its table, 2.4 ns for
the slowest) while its rising delay stays at 0.13 ns, and the falling-edge
capture registers take that difference as skew.

.. list-table::
   :header-rows: 1

   * - ports
     - setup (``-max``)
     - hold (``-min``)
     - at the pad (10 to 90%)
   * - PCI, ``pci_clk``, resets, ``test_mode``, ``sd_dq``
     - 1.98 ns
     - 0.50 ns
     - 2.64 to 0.66 ns
   * - ``core_clk``
     - 0.30 ns
     - 0.15 ns
     - 0.40 to 0.20 ns

The constraints give these as 20 to 80% times, because the timer reads
``set_input_transition`` in the measure of the first library loaded (the
standard cells), and converts it to the pads' 10 to 90%. Every value lies
inside the 0.12 to 3.5 ns range of the pads' tables, so no delay is taken
from an extrapolation.

PCI outputs must not change sooner than 2 ns after the clock at the pin. At
the fast corner the output-enable registers reach their pads in about
1.5 ns (pad, a short tree and the register), so each PCI output enable
passes three delay cells of about 0.3 ns each at that corner. At the slow
corner they take about 2.4 ns of the 3.5 ns of output setup margin, and the
enables keep 1.1 ns (``runs/signoff.rst``).

SDRAM windows
~~~~~~~~~~~~~

Write data and commands leave their registers on the same core edge as
the falling edge of ``sd_clk``, through the same pad type, and the SDRAM
samples them on the next rising edge one core period later. The SDRAM
needs 1.5 ns of setup and 0.8 ns of hold, so one period less 1.5 ns of
setup margin and one period less 0.8 ns of hold margin remain before the
skew between the toggle register and the pad registers, at either corner:
5.2 ns and 5.9 ns at 150 MHz, 6.0 ns and 6.7 ns at 133 MHz.

Read data is valid at the chip's pins from 8.0 ns to 4.5 ns after the
``sd_clk`` edge at its pin, as the input delays state. The estimates below
take the ``sd_clk`` output pad at 4.2 ns (slow) and about 1.5 ns (fast) and
the input pad at up to 1.2 ns (slow) and about 0.3 ns (fast), with the
tree's insertion equal at the toggle and capture registers. They are
estimates from the kit's pad tables, and the sign-off timing at both
corners is the figure that counts.

.. list-table::
   :header-rows: 1

   * - corner
     - data at the capture register, after the launching core edge
     - capture edge, 150 MHz (133 MHz)
     - margin, 150 MHz (133 MHz)
   * - slow, setup
     - 4.2 + 8.0 + 1.2 + 0.6 (clock-to-output) = 14.0 ns
     - 16.67 ns (18.75 ns)
     - about 2.7 ns (4.7 ns) before the duty cycle, 0.2 ns uncertainty and setup
   * - fast, hold
     - 1.5 + 4.5 + 0.3 + 0.2 = 6.5 ns
     - 3.33 ns (3.75 ns), the previous beat's edge
     - about 3.2 ns (2.7 ns) before the duty cycle

Capturing two whole core cycles after the launching edge would leave under
1 ns at the slow corner, and three cycles would fail hold at the fast one,
which is why the capture uses the falling edge.

On the routed chip of release 1.0 the window met setup at the slow corner
with 2.4 ns and hold at the fast corner with 2.6 ns at 7.5 ns
(``runs/pnr/pad_windows.rst``). At 6.667 ns the setup margin falls by
about 2.1 ns, and the duty cycle takes 0.333 ns more, so this window
decides whether the 150 MHz grade closes.
Until the board model was corrected it missed setup by 5.4 ns, because a
board driver was counted ahead of a budget that is already stated at the
pin.

Resets
------

A reset of one domain alone leaves the other running. ``clock_reset``
samples both pins in both domains. When a pin falls, its domain first
signals the other side, which stops using the crossing FIFOs (the PCI
target retries everything, the core stops pushing read data and processor
requests), and only then is the domain's logic reset, synchronously.
While the PCI domain stops, the core drains the posted writes already in
the inbound FIFO. Both sides clear their FIFO pointers together, and a
short pulse is stretched until the handshake completes. In the core
domain a register that ``rst_n`` clears asynchronously catches a pulse
shorter than a clock, and the core samples it rather than the pin. In the
PCI domain ``pci_rst_n`` clears a two-stage pad reset chain, which turns
the output enables off and asks the phase machine for a reset. The phase
machine leaves its reset only once the pad side has recorded it, so every
fall of the pin, however short, gives one reset of the PCI logic before the
pads drive again. The core keeps its
side of the FIFOs cleared while it sees the PCI side's acknowledge, because
the PCI side clears its pointers a PCI clock after it acknowledges, and the
core must not restart while it still reads the old write pointer. With both
pins low, both domains reset at once. The PCI output enables turn off as soon
as ``pci_rst_n`` falls, and stay off until the PCI logic has been reset and
has left that reset, so that the state of a cut transaction never reaches
the pads. The FIFO pointers and storage are in neither
domain's reset. In test modes the resets come straight from their pins.

The window in which the SDRAM may still receive a command after ``rst_n``
falls is given in core clocks, five of them, because its length in
nanoseconds depends on the grade (37.5 ns at 133 MHz, 33.3 ns at 150 MHz).
The fall passes the catch register, two synchronizer stages, the phase
register, ``core_stop``, the command register and the pad register.
The second burst of a line whose first burst has already been issued is
the only command that may come later.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - scan enable
     - clocks
   * - func
     - 0
     - 0
     - functional
   * - shift
     - 1
     - 1
     - both pads at 25 MHz
   * - capture
     - 1
     - 0
     - functional periods

Under ``test_mode`` the PCI pads carry the scan inputs, scan outputs,
scan enable and memory test pins listed in ``interface.rst``. Eight chains
are stitched by placement, six on ``core_clk`` (the falling-edge capture
registers at the head of one) and two on ``pci_clk``, so that no chain
crosses clocks, and none ends on a synchronizer's first stage. The
resets come from their pins in test modes and are held inactive by case
analysis. Clock gates cover the ten SRAMs and the wide cache and buffer
register groups, with ``test_mode`` as their test enable.

The layout flow's constraints leave ``test_mode`` and the scan enable free,
so that repair also sees the shift paths. They give the test pins a setup
of as many core periods into the core registers as come nearest the 40 ns
of shift: five at 7.5 ns (37.5 ns) and six at 6.667 ns (40.0 ns). Hold
stays at the launch edge. The shift and capture modes time these pins at
their own periods or hold them constant.

The chip bench's ``reset_pci`` run ends in test mode. After a reset from
the pins it checks that every PCI output but the scan outputs and the
memory test flags stays off, runs the memory test from its start pin and
reads both flags, and shifts zeros through every chain at 25 MHz for 2,000
cycles, after which every scan output must read 0. In the RTL each chain
ends on a tie cell, so only the laid-out netlist, which sign-off's
gate-level runs simulate with this bench, has chains behind the flush; the
own scan shift check times a single one and a pattern through each chain.

Floorplan
---------

The ring needs 25 pads of 80 um on each edge between 180 um corners, with
70 um bond pads outside the I/O cells and a 70 um seal-ring offset.

.. list-table::
   :header-rows: 1

   * - size
     - derivation
     - value
   * - pad row between corners
     - 25 x 80 um
     - 2,000 um
   * - die side
     - 2,000 + 2 x 180 + 2 x (70 + 70), plus a 2 um I/O filler between neighbouring pads
     - 2,690 um
   * - core side inside the pads
     - 2,000 um, less the core power ring
     - about 1,900 um
   * - SRAM area
     - 4 x 93,180 + 2 x 50,490 + 4 x 49,490 um2
     - 0.67 mm2
   * - logic area
     - 31,000 cells at about 23 um2
     - 0.71 mm2
   * - core needed at 53% utilization
     - 1.38 mm2 / 0.53
     - 2.6 mm2

The ring therefore sets the die, and the surplus core, about 1 mm2, takes
decap. The flow's own figures are recorded in ``runs/``.

SRAM signal pins lie on the bottom edge in Metal2, and Metal1 to Metal4
are blocked over the macros. A 784 um edge carries 346 signal pins, whose
escape needs about 166 um of horizontal track at the 0.48 um pitch on one
layer, or about 83 um on Metal3 and Metal5 together, so each such edge
faces a channel of at least 100 um; a 417 um edge faces at least 60 um.
Neighbouring macro columns stand at least 60 um apart. No macro stands
between a pad band and the logic behind it.

.. list-table::
   :header-rows: 1

   * - region
     - place, with x east and y north from the core's south-west corner
   * - PCI pad registers
     - bands along the west and south pads and the west end of the north edge
   * - PCI target, master, arbiter, crossing
     - south-west
   * - caches
     - one column of six macros, instruction cache above data cache, on the west
   * - processor pipeline
     - east of the cache column
   * - scheduler and SDRAM pad logic
     - north-east, with pad registers in bands along the SDRAM pads
   * - buffer banks
     - two columns of two, rows facing a shared 150 um channel, south-east of the middle
   * - configuration and memory test
     - south-east, below the banks
   * - clock trunk
     - from the pad along the south band and up a macro-free column

Clock tree
~~~~~~~~~~

``core_clk`` enters next to the south-west corner, and its loads include
the SDRAM pad registers at the north-east, about 3.8 mm away by Manhattan
distance. Insertion delay must be at most 3.5 ns from the pad and skew at
most 0.6 ns over every register and SRAM clock pin. Both are measured at
the slow corner on both edges together: each sink counts from the edge at
the clock port that clocks it, so a falling-edge sink (the ``fall_beat``
capture registers and the scan lockup latch) counts its arrival less half
the period, and the one skew figure spans these, the rising-edge registers
and the SRAM ``A_CLK`` pins with the other sinks behind the clock gates
(``scripts/check_clock.tcl``). A budget at the slow corner: 0.6 ns in the
input pad, about 1.6 ns in a trunk buffered every 300 um, and 0.75 ns in
five levels of leaf buffers (the kit's fanout limit of eight applies to
clocks too), about 3.0 ns in all. SRAMs block vertical routes (Metal2 and
Metal4 over them, and Metal5 runs horizontally), so the tree's vertical
runs use macro-free columns and its horizontal runs may cross macros on
Metal5. The trunk is buffered at double width and spacing.

Power grid
~~~~~~~~~~

TopMetal1 (vertical) and TopMetal2 (horizontal) carry a core ring and
straps, fed by one VDD and one VSS pad on each edge, and Metal5 straps
over each SRAM reach its Metal4 supply pins. Static IR drop must be at most
2% per rail at 1.25 times the power of the workload (PCI write bursts into
SDRAM while the processor runs a loop inside its data cache). Drop scales
with current, so the limit at the workload power itself is 1.6%, or
19.2 mV of the 1.2 V supply. The chip is one level, so the whole budget
belongs to it.

Spare cells
~~~~~~~~~~~

Spare groups of six cells (two NAND2, a NOR2, an inverter, a MUX2 and a
flop) lie on a grid of 150 um pitch, moved to the nearest free row where a
grid point falls on a macro, with extra groups along every channel and pad
band, so that no cell is more than 150 um (Manhattan) from a group. They must make up at least 2%
of the functional cell instances after clock tree and hold repair (fill,
decap, tap and antenna cells aside): about 680 cells for 34,000 instances,
or 114 groups, against about 190 grid points off the macros. Their inputs
are tied and they are kept from optimization. Decap fills every gap wide
enough for ``sg13g2_decap_4``, and fill cells the rest.

Antennas
~~~~~~~~

Antenna diodes go in after global routing, on nets over the kit's ratio
with a 30% margin, and the router cures the rest. The router and the
sign-off command judge each net from the LEF antenna areas, which the
kit's SRAM views give for every pin and its pad views leave out, so the
nets into the pads' inputs are judged by neither. ``make checks``
therefore runs the kit's antenna deck on the merged GDS, where every gate
is drawn, with each diode counted only from the layer that joins it, and
every gate must stay within its ratio there.

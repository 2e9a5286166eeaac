Plan review
===========

The plan was reviewed against the requirements before design work by
reviewers who had no part in it, each working concrete cases through it.
A second review of the plan added cases 2.1 to 2.5. Cases 3.1 to 3.3
concern the PCI interface and were found after the plan reviews, 3.2 with a
monitor of the PCI bus in the bench and 3.3 with its protocol checker.
Cases 4.1 to 4.5 were found in the closure of the routed chip, after the
RTL freeze, and 4.2 changed the RTL of the PCI target and the buffer
manager. Case 5.1 was found after release 1.0, and the plan of release
1.1, which mends it in metal, got the review of cases E1 to E7. The plan
of release 2.0, the 150 MHz speed grade, got the review of cases S1 to S7,
and cases 6.1 to 6.6 were found while it was built.
Each row gives the failing case, its severity, the fix (or the reason for none) and the test
or run that covers it. Bench runs are named by their ``+test`` argument
(``tb/zillah_tb.sv``), and models by their file in ``model/``.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A store misses line X; a PCI write to another word of X snoops and meets the miss register; the line is left invalid after the refill, so the merged store is lost while SDRAM keeps the old word.
     - serious
     - A snoop that meets a refill in flight waits until the refill and its access complete, then acts by the ordinary table.
     - ``messages.m``, ``dcache_pipeline.m``, bench ``snoop``
   * - O2
     - A PCI read of a dirty line copies it into read line B and queues a copy-back; B is freed at disconnect and reused by a posted write before the copy-back issues.
     - serious
     - A buffer line is freed only when every user (the PCI transfer, each queue entry that fills or drains it) has released it.
     - ``messages.m``, bench ``snoop``
   * - O3
     - Write lines have no lead time, so each line costs one to three idle SDRAM clocks (111 to 124 MB/s).
     - serious
     - A write is eligible only once its first four words and masks are staged in ``sdram_io``; the next write line is staged during the current line's second burst.
     - bench ``workload``, goal ``bench_write_mbps``
   * - O4
     - A store in M2 has seen the line valid while the snoop compares tags; the snoop invalidates or merges without the store, which then drains into an invalid line.
     - serious
     - The snoop compares the store in M2 as well as the store buffer, and a matching store drains before the snoop acts.
     - ``dcache_pipeline.m``, bench ``snoop``
   * - O5
     - FENCE.I leaves code written through the write-back data cache dirty, so the instruction cache refills stale code.
     - serious
     - FENCE.I copies back every dirty data line (which stays valid and clean) before it invalidates the instruction cache.
     - bench ``program``
   * - O6
     - A miss with a dirty victim waits for the copy-back, adding 13 to 45 cycles.
     - minor
     - The refill is requested first and the victim read during the CAS latency; reads rank ahead of writes to other lines.
     - bench ``refill``
   * - O7
     - Pick flags updated only on bank table changes keep an entry blocked after the older same-line entry retires.
     - minor
     - Flags are also updated when an entry retires and when a timing counter expires.
     - bench ``random``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A reset of one domain clears one FIFO pointer asynchronously, several Gray bits change at once, and the other side reads stale or phantom entries; a 10 ns ``rst_n`` pulse can be missed by the PCI side.
     - serious
     - FIFO pointers and storage are outside both resets; a request and acknowledge handshake stretches a short reset, the running side stops and drains, and both sides clear together.
     - bench ``reset_core``, ``reset_pci``
   * - L2
     - A master posts 128 lines, then sets the run bit; the processor's refill of a line still waiting outside the queue reads stale SDRAM.
     - serious
     - Requests enter the queue in arrival order, and a PCI register write takes effect only when no earlier posted line waits for a queue entry.
     - ``messages.m``, bench ``boot_full``
   * - L3
     - The master disconnects, unconsumed prefetch lines are reused by a posted write, and the still-queued READ overwrites them.
     - serious
     - The ownership rule of O2: a line is freed only when the entry that fills it retires.
     - ``messages.m``, bench ``snoop``
   * - L4
     - A master that never repeats its delayed read holds its lines forever, and 32 such reads exhaust the buffer.
     - serious
     - A delayed completion is discarded after 2^15 PCI clocks (PCI Local Bus Specification, delayed transactions), its lines freed, and a status bit set.
     - bench ``discard``
   * - L5
     - A new CAS latency can never be applied.
     - minor
     - CAS latency is fixed at 2; the other timing registers take effect for later commands.
     - bench ``errors`` (register access)
   * - L6
     - An address parity error writes the wrong line unreported.
     - minor
     - The target leaves DEVSEL# deasserted and sets Detected Parity Error.
     - bench ``errors``
   * - L7
     - With eight refreshes owed a row waits (4096 + 8) x 15.6 us = 64.02 ms.
     - minor
     - A free-running refresh timer of 15.5 us and a debt of at most five (see case 2.5).
     - bench SDRAM model's refresh check

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Every output pad's max_capacitance (0.67 to 2.6 pF at slow) is below the 10 pF board load, and a weak pad misses PCI's 11 ns.
     - serious
     - Pad cells are chosen per port, and their outside pins are listed under ``[[timing.macro_pin]]``, which holds the board load to the tables' range.
     - sign-off ``electrical`` and ``slack``
   * - B2
     - 40 um channels cannot carry the escape of 346 Metal2 pins on a 784 um SRAM edge.
     - serious
     - Channels of at least 100 um at 784 um edges and 60 um at 417 um edges; macro columns at least 60 um apart.
     - global route without overflow at the first placement; ``scripts/check_floorplan.tcl``
   * - B3
     - Reading SDRAM data two core cycles after the launching edge leaves +0.6 to -0.1 ns at slow; three cycles fails hold at fast by 1.5 ns.
     - serious
     - Capture on the falling core edge 2.5 cycles after the launching edge, then register on the rising edge; the falling-edge registers lead a scan chain.
     - sign-off timing in ``func`` at both corners
   * - B4
     - Grid points on SRAMs are dropped, leaving channel cells over 300 um from a group, and 660 spare cells are below 2% of 34,000 instances.
     - serious
     - Manhattan distance, a grid of at most 150 um plus groups along every channel and pad band, counted against functional instances after tree and hold repair.
     - spare-cell script
   * - B5
     - No route crosses an SRAM vertically, so the drawn H-tree cannot be built and detours add about 0.25 ns.
     - serious
     - Vertical clock runs only in macro-free columns, horizontal runs on Metal5 over macros.
     - trial tree at the first floorplan; insertion and skew script
   * - B6
     - SRAM input hold is understated: 1.0 to 1.4 ns on about 2,300 pins.
     - minor
     - Budget 2,000 to 4,500 hold cells, keep the SRAM clock slew near 0.15 ns, use an early SRAM clock within the skew target where it helps.
     - sign-off hold at the fast corner
   * - B7
     - The dirty-victim refill misses 14 cycles.
     - minor
     - As O6; the 14 cycles count from the miss request at the cache's memory port.
     - bench ``refill``
   * - B8
     - The pick uses stale flags.
     - minor
     - One pick per SDRAM clock, computed in one core cycle, with flags updated in the cycle between picks.
     - bench ``workload``, ``random``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 2.1
     - Line L is dirty; PCI posts a word of L, the snoop copies and invalidates, and the full queue keeps the posted line waiting. The processor loads L, misses, and its refill takes the next queue entry with no older same-line entry, so it returns stale SDRAM data.
     - serious
     - From the snoop's compare until the posted line (or the copy-back of a dirty read) is queued, every processor access to the line stalls, refills included.
     - ``messages.m``, bench ``snoop``
   * - 2.2
     - A PCI device posts a write to L, then sets a flag; the processor reads the flag over PCI through a separate path and then hits stale L in its cache.
     - serious
     - Master completions travel in the inbound FIFO behind posted writes and take effect only after every earlier posted line is snooped and queued (PCI's rule that read completions push posted writes).
     - ``messages.m``, bench ``discard``
   * - 2.3
     - With all 128 buffer lines posted, a load misses with a dirty victim; its refill arrives before a copy-back line can be had.
     - serious
     - One buffer line is kept for copy-backs, and a refill with a dirty victim is requested only after its copy-back line is allocated.
     - ``messages.m``, bench ``boot_full``
   * - 2.4
     - ``rst_n`` falls during a posted burst; the core resets at once while the PCI side accepts more words, and a PCI reset can catch a write pointer mid-increment.
     - serious
     - Each domain first stops FIFO use on both sides and only then resets its logic synchronously; the PCI output enables alone follow ``pci_rst_n`` at once; with both pins low both reset at once.
     - bench ``reset_core``, ``reset_pci``
   * - 2.5
     - Row hits keep a row open while refresh is postponed to eight owed (124 us), beyond the 100 us maximum tRAS of some parts.
     - serious
     - Refresh is forced once five are owed (77.5 us).
     - bench SDRAM model's tRAS check, bench ``workload``

PCI interface findings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 3.1
     - In a read burst of fetched data, a master deasserts IRDY# right after a completed data phase. The target sees IRDY# one clock late, has already asserted TRDY# for the next word, and deasserts TRDY# for one clock before that phase completes, which PCI does not allow. In a write burst the target likewise trades TRDY# for STOP# during a master's wait once the buffer runs short.
     - moderate
     - IRDY# at the pad holds an asserted TRDY# or STOP#, and for reads the word on AD, until the phase completes. The next read words wait in two holding registers beside the AD register, so that the pad only selects between holding and advancing, and the read FIFO's pointer sees registers only. An earlier fix gave TRDY# only once IRDY# was seen, one data phase in three clocks, because the pad paths into the AD register's clock gate and the read stream's pointer missed setup under the earlier board model, which has since been corrected.
     - bench bus protocol checker (its read data hold and target latency rules), ``pci_target_tb``, master wait states in every run but ``workload`` and ``refill``
   * - 3.2
     - A master ends a transaction without a wait state: FRAME# is deasserted in the clock where IRDY# meets TRDY#. The target sees FRAME# one clock late and keeps DEVSEL# and TRDY# asserted for one clock after the last data phase, in every such write and read, where PCI asks for them to be deasserted.
     - moderate
     - Writes and STOP# phases end from FRAME# and IRDY# at the pads, which reach only the state and the DEVSEL#, TRDY# and STOP# registers. A read phase gets TRDY# only after IRDY# is seen, when FRAME# can no longer change, so the sampled FRAME# ends reads in time. DEVSEL#, TRDY# and STOP# are then driven high in the clock after the last data phase and released one clock later.
     - bench bus protocol checker, every run with PCI traffic
   * - 3.3
     - The bridge's own PCI master ends its single data phase when the target asserts TRDY# or STOP#. It sees them one clock late and keeps IRDY# asserted in the clock after the phase, which PCI does not allow, and which also delays the idle bus by one clock.
     - moderate
     - TRDY# and STOP# at the pads deassert IRDY# in the clock after the phase.
     - bench bus protocol checker in ``program``, ``discard``, ``reset_pci`` and ``models``

Closure findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 4.1
     - The limits put a board driver (``sg13g2_buf_8`` into 10 pF) ahead of every input, although every interface budget is stated at the pin. Its 5.0 ns was counted twice and its slow edge gave the input pads 5.4 ns, so every input window missed setup at the slow corner by 2.8 to 5.4 ns. The same driver's 2.4 pF limit held each bidirectional port, and 10 pF plus the pad's 0.29 pF lay past the pads' tables.
     - serious
     - The limits name no driver and put 9.5 pF on each output. The constraints give each input its board edge as a transition, slow for setup and fast for hold, derived in the plan (Board model) from PCI's 1 to 4 V/ns.
     - sign-off slack and electrical, ``runs/pnr/pad_windows.rst``
   * - 4.2
     - A long PCI read streams at under 45 MB/s. The target bursts fetched data at one data phase in three clocks (3.1's fix), and Memory Read Multiple stops after the fourth line, although a row-hit line in 16 SDRAM clocks was sized to match one data phase per clock.
     - serious
     - The target asserts TRDY# on consecutive clocks while the next word is present, with the pad's IRDY# choosing only between holding and advancing the AD register. Memory Read Multiple keeps fetching sequential lines while its burst continues, with a bounded number of buffer lines, and releases the rest at the disconnect.
     - bench ``read_stream`` and goal ``bench_read_mbps``, bus protocol checker, unit benches ``pci_target_tb`` and ``bufmgr_tb``
   * - 4.3
     - An SRAM read enable stuck high, or a tag clock gate left on, changes no pin of an RTL run, so two mutants survive, yet the caches' clock gates exist to save that power.
     - moderate
     - The plan states when each SRAM's clock and enables may run, and the chip bench checks it at every macro's pins in every run, on the RTL and on the netlists.
     - SRAM pin checker in every bench run, with an idle window
   * - 4.4
     - The clock check measured skew for each edge apart. The falling-edge capture registers, each against its own ideal time, lay 0.79 ns after the earliest rising sink on the new board model, against the 0.6 ns target, because the core clock pad falls later than it rises.
     - moderate
     - The clock check measures every sink against its own edge together, and the tree asks for the falling-edge capture registers' clock 0.4 ns early.
     - own clock check and its bad input ``tests/cases/clock_late_sram.tcl``, ``runs/verify/clock_edges.rst``
   * - 4.5
     - The flow had no repair on the routed chip, so the last few setup and hold misses between registers stayed to sign-off. The router's own routed repair had panicked.
     - moderate
     - A scripted ECO stage on the routed database sizes and buffers with the plain repair commands and routes the changes incrementally, and says so when there is nothing to fix.
     - ``flow/eco.tcl``, ``runs/pnr/eco.rst``

Release 1.1
-----------

Release 1.0 does not record PERR# from the target of its own writes, so a
processor store that a target received with bad data parity is lost
without trace (PCI Local Bus Specification, revision 2.3, section 3.7.4.1,
and the Status register in section 6.2.3). Release 1.1 records it in
STATUS.PARITY_ERROR by a metal-only ECO of the 1.0 chip (``eco/perr/`` in
commit ``2a2903b``). From release 2.0 on, the 1.1 function stands in
``rtl/`` and ``tb/`` themselves, and ``make release-build RELEASE=1.1``
rebuilds the 1.1 layout from that commit.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 5.1
     - The target of a bridge write asserts PERR# two clocks after a data phase with bad parity. The PERR# pad's input reaches the core and nothing reads it, which lint reports as an unused input.
     - serious
     - PERR# sampled in the clock after the master's turnaround of a completed write raises the PCI parity event, which sets STATUS.PARITY_ERROR through the existing crossing.
     - bench ``perr`` (run after ``errors``), unit bench ``pci_master_tb``, ``make lint`` on both designs
   * - E1
     - A PERR# sample register beside the pad misses hold at the fast corner by about 0.5 ns, and one at the PCI logic needs a hop past a spare cell's 0.3 pF.
     - serious
     - The pad's input pin drives the hop itself (0.51 pF allowed at the slow corner), the event toggle is the sampler, and four spare inverters along the route give hold its margin.
     - PERR# row of ``runs/pnr/pad_windows.rst`` on sign-off's extraction, ``runs/pnr/eco_perr.rst``
   * - E2
     - A separate STATUS bit needs five flops from five groups and its own crossing, and a reset of one domain alone would set it falsely.
     - serious
     - PERR# is recorded in STATUS.PARITY_ERROR through the parity event toggle, with no new flop or crossing.
     - bench ``perr`` cases of a PCI reset alone and a core reset alone after the flag is cleared, sign-off ``crossings``
   * - E3
     - A used spare cell fails the spare check and the spare map, which take every spare's inputs to be tied.
     - serious
     - The ECO lists the spares that it used, and both scripts read the list, count the used cells as functional and cover the rest.
     - ``make eco-perr-checks``, the used-spare bad input of ``make check-bad-inputs``
   * - E4
     - Editing ``rtl/`` and ``tb/`` in place would judge the 1.0 layout against the 1.1 RTL and model.
     - serious
     - Every 1.1 change is a patch in ``eco/perr/`` that make applies to a copy, with its own sign-off configuration, and ``make signoff`` stays the 1.0 run.
     - ``make signoff`` and ``make signoff-eco``, the release record check of ``eco-perr-base``
   * - E5
     - A used spare flop on a nearby clock leaf risks a fanout of nine, a gated leaf and its neighbours' hold.
     - minor
     - Moot, because the change uses no flop.
     - sign-off ``frozen`` (no cell added) and ``electrical``
   * - E6
     - The ID change lies in ``cfg_regs``, far from the PCI groups.
     - minor
     - The ID gates come from the spare groups beside the read data registers of ``cfg_regs``.
     - ``build/eco_perr/pnr/spares_used.csv``, sign-off ``equiv`` and ``rtl``
   * - E7
     - What STATUS.PARITY_ERROR records from 1.1 on is not stated.
     - minor
     - ``doc/interface.rst`` of 1.1 lists every event that sets it, and the fields of ID.
     - ``eco/perr/doc.patch``, reference model of the bench

Release 2.0
-----------

Release 2.0 is a new layout with the function of 1.1, closed at a
6.667 ns core clock and signed off as a 150 MHz and a 133 MHz grade. The
figures below come from the layout of the RTL freeze at 150 MHz (sign-off's
timing, slack and clock checks on that layout, and ``make grade-figures``);
those of the release run stand in ``runs/release_2.0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An early SRAM clock to help the SRAM read breaks the 0.6 ns skew target, since the earliest sinks are already SRAM clock pins.
     - serious
     - No planned advance. The output registers stand in two rows in front of their data pins during global placement (``6c4f5ac``), with only their enable multiplexer between pin and register, and the SRAM input hold keeps its hold cells. A first trial of that placement read 0.608 ns of skew and was taken out; on the mended RTL the reads no longer bound after the tree and the skew stayed within the target. Asking the tree for the SRAM clocks early was tried again and taken out (``runs/pnr/closure_mends.rst``).
     - sign-off setup between registers at 150 MHz (+0.238 ns in the release run of ``fe744eb``), own clock check (0.527 ns)
   * - S2
     - A refill stage with a bypass cannot keep the no-contention refill at 14 cycles.
     - serious
     - No cycle is added on the refill path. The trial's worst paths were elsewhere, and no RTL change touched it.
     - ``bench_refill_cycles`` of 14 at 6.667 and 7.5 ns with the locked bench
   * - S3
     - The SD_TIMING reset value gives tRAS of 40 ns at 75 MHz, short of a PC133 part's 44 to 45 ns.
     - serious
     - The reset value stays. The integration notes name a 143 MHz-class part for it and give 0x0622_6422 for a PC133 part, with tRAS, tRC and tRFC raised, valid at both grades.
     - scheduler unit bench at 15 and 13.334 ns with both values, no PRECHARGE within the part's tRAS at either value, and the reset value's tRFC miss at 75 MHz reported as expected
   * - S4
     - Read capture on the falling core edge keeps about 0.5 ns at 150 MHz, and a duty cycle away from 50% takes it.
     - serious
     - The specification requires 45 to 55% at the pin, and the constraints time every path between the two core edges with 5% of the period more uncertainty, setup and hold, at both grades.
     - ``runs/synth/duty_cycle.rst``, sign-off setup and hold on the capture registers, read capture +0.215 ns at 150 MHz on the freeze layout
   * - S5
     - 6,667 SDRAM clocks of power-up wait is 88.9 us at 75 MHz.
     - minor
     - 7,500 clocks, the one intended change of function.
     - the locked bench at both periods, scheduler unit bench (6,667 fails at 75 MHz)
   * - S6
     - The test start pin reaches the PCI request register within the crossing bound with about -0.09 ns at 6.667 ns.
     - minor
     - The pad's branch keeps only the hold cells that the PCI input's 0 ns hold needs. The flow reads -0.08 ns there, because on its own extraction the pad windows read about 0.5 ns worse than on sign-off's (case 6.5), and sign-off reads +0.188 ns.
     - sign-off slack in capture mode at 150 MHz, pad window of ``pci_req_n[1]`` in ``make grade-figures``
   * - S7
     - Smaller points: the SRAM clock-to-output figure, the reset window given in nanoseconds, the test pin constraint of five periods, and a fixed 7.5 ns clock in the locked four-state bench.
     - minor
     - The plan gives about 5.2 ns and 1.0 ns left, the reset window in core clocks, six periods at 6.667 ns in the constraints. The four-state bench is zero-delay, so its result does not depend on the grade, and the release record says so.
     - ``doc/plan.rst``, constraints, ``make xcheck``
   * - 6.1
     - A ``rst_n`` pulse shorter than a core clock can fall between two edges, so the core never sees it and the SDRAM keeps receiving commands (the bench's 5 ns pulse at 6.667 ns).
     - serious
     - A register cleared by the pin catches the pulse, and each domain samples that register. 1.0 and 1.1 passed only because the pulse straddled an edge at 7.5 ns.
     - bench ``reset_core`` at both periods
   * - 6.2
     - With the pulse caught, the core's FIFO clear lasted one clock and ended before the PCI side's cleared write pointer reached it, so the core popped 16 entries that were not there and a PCI read returned zeros.
     - serious
     - The core holds its clear while it sees the PCI side's acknowledge.
     - bench ``reset_core`` at both periods
   * - 6.3
     - A change of SD_TIMING.t_wr during a write burst did not hold for that burst's precharge (bench ``refill`` at 6.667 ns).
     - moderate
     - Each bank counts down to its write burst's last data and reloads the precharge count with the tWR of that clock.
     - bench ``refill`` at both periods, scheduler unit bench
   * - 6.4
     - The flow read up to 0.55 ns more slack than sign-off: 2 ohm vias in place of 20, both corners on nominal capacitance, and a later revision of the cell views.
     - serious
     - ``flow/parasitics.tcl`` and the views that sign-off reads.
     - ``runs/pnr/correlation.rst``, ``make correlation``, ``make grade-figures``
   * - 6.5
     - On the flow's own extraction the pad windows read about 0.5 ns worse than on sign-off's (read capture -0.317 against +0.215 ns at 150 MHz), which the correlation of register paths did not cover.
     - minor
     - Pad windows are judged on sign-off's parasitics (``make grade-figures``); the cause in the flow's extraction was not traced.
     - ``runs/pnr/closure_150.rst``
   * - 6.6
     - The first fix of 6.1 let the PCI side sample ``pad_stage``, the first stage of the pad reset synchronizer, which then fed two flops, and sign-off's crossing check failed at both grades in the first release run.
     - moderate
     - The PCI side's request to its phase machine, ``pci_catch_n``, feeds its sampler alone, as ``core_catch_n`` does for ``rst_n`` (``afe8ca4``). It is now cleared by the pad reset chain rather than by the pin, so that the pads and the phase machine act on the same falls (``ebb777c``).
     - sign-off ``crossings``, bench ``reset_pci`` and ``reset_core`` at both periods

Faults found on the layout of 2.0
---------------------------------

Eleven faults were found on the RTL of the first 2.0 layout (``e1631ae``),
each with inputs that the documents allow, and one more in the mend of 7.3.
Each is mended at its cause, and each has a unit bench case that failed
before the mend and passes after it. The chip bench is locked, so the
cases stand in ``tb/unit``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 7.1
     - The core popped inbound FIFO entries while its side of the FIFO was held clear, so posted lines reached SDRAM twice after a reset and later messages were lost.
     - serious
     - Each side of ``async_fifo`` shows no entry and no room while its clear holds (``9e86bd7``).
     - ``reset_crossing_tb``
   * - 7.2
     - The PCI side offered FIFO room in the clock between the end of a core stop and its own clear, and a delayed read request pushed then was dropped for good.
     - serious
     - ``write_free`` is zero while the write side's clear holds (``b47f81e``).
     - ``reset_crossing_tb``
   * - 7.3
     - After a short ``pci_rst_n`` pulse the pads drove again before the PCI logic was reset, from the state of the cut transaction.
     - serious
     - The pad reset ends one clock after the PCI logic reset (``90f2ffd``).
     - ``reset_crossing_tb``
   * - 7.4
     - A PCI reset set STATUS.PARITY_ERROR, from PAR, address parity or PERR# checked after the pin fell.
     - moderate
     - Every parity check is gated by the pad reset (``1d81cfc``, ``41721aa``).
     - ``pci_io_tb``, ``core_perr_reset_tb``
   * - 7.5
     - I/O cycles carried AD[1:0] = 0 for byte and halfword accesses.
     - moderate
     - The data cache passes the lowest enabled byte's offset (``3e9a5a8``).
     - ``dcache_tb``, ``pci_master_tb``
   * - 7.6
     - After its own cycle the bridge drove C/BE#, AD and IRDY# one clock too long, without a turnaround.
     - serious
     - The master releases the drives from TRDY# or STOP# at the pads (``7737a97``).
     - ``pci_turnaround_tb``
   * - 7.7
     - A delayed read returned data that a posted write, taken while the read waited for its repeat, had replaced.
     - serious
     - The target ends the read's data before the lowest written line (``bfbbc8f``).
     - ``read_coherence_tb``, ``pci_target_tb``
   * - 7.8
     - A fast back-to-back transaction into the chip was not claimed.
     - moderate
     - An address phase is FRAME# asserted after a clock without it (``0425d04``).
     - ``pci_target_tb``
   * - 7.9
     - The scheduler livelocked when tRAS was one clock and tRCD longer, precharging the row just opened for an older access.
     - serious
     - A row opened for an access stays open until that access's column command (``bdc14a6``).
     - ``sdram_sched_tb``
   * - 7.10
     - ``rdinstret`` missed the instructions still in M1, M2 and W.
     - minor
     - The count read in E adds the valid bits of E, M1, M2 and W (``080731b``).
     - ``cpu_pipeline_tb``
   * - 7.11
     - A core reset cut the forwarded ``sd_clk``'s high phase to a runt.
     - moderate
     - ``sd_clk_toggle`` takes the core reset synchronously (``89a7d0f``).
     - ``sdram_io_tb``
   * - 7.12
     - The mend of 7.3 let the pad chain and the phase machine see a pin fall at different clocks, so the pads could stay off until the next ``pci_rst_n`` or the logic could be reset while the pads drove.
     - serious
     - The phase machine takes its request from the pad chain and leaves RESET only once the pad side has recorded it (``ebb777c``).
     - ``reset_crossing_tb`` with each synchronizer stage forced late

Three more faults were found in the mends of 7.7 and 7.9, again with
inputs that the documents allow. Each is mended at its cause, with a unit
bench case that failed on the RTL of ``65d03a9`` and passes after the
mend.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 7.13
     - A delayed read that ended while an earlier released stream still drained left its words, fetched before a write, for the next read of the same address.
     - serious
     - The target counts the released streams still draining and fills the next read only when none is left (``99d06fb``).
     - ``read_coherence_tb``, ``pci_target_tb``
   * - 7.14
     - A delayed register read returned the value that a later PCI write to that register had replaced.
     - serious
     - A write to the register that a delayed read waits to return ends that read (``9a31387``).
     - ``read_coherence_tb``, ``pci_target_tb``
   * - 7.15
     - With a short SD_REFRESH.t_refi a forced refresh waited for rows opened just before it, and the refreshes owed rose to eight.
     - moderate
     - A forced refresh closes owned rows, no row is opened when a forced refresh could close it first, and no line starts while five are owed, from the queue (``79d468c``) or from the refill port (``f97b3e4``).
     - ``sdram_sched_tb``

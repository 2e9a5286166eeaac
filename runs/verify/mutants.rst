Mutants
=======

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, each one bit of an operator, condition, constant or register
inverted or stuck, or a lost reset, in the RTL as Yosys reads it. The bench
must catch 26 of the 30 and 14 of the 20, and every run must pass with no
mutant on.

Harness fault
-------------

The first two runs of the check stopped before any mutant: with no mutant on,
every bench run failed on the harness's netlist. With the SDRAM model's
trace (``+sdram_trace``) the first posted line of the program run shows the
data of every word but the byte masks of the first word only:

.. code-block:: text

   100511250 sdram_model: write beat 042000 data a537 DQM 00
   100526250 sdram_model: write beat 042002 data 0000 DQM 00
   100541250 sdram_model: write beat 042004 data 0513 DQM 11
   100556250 sdram_model: write beat 042006 data 11d5 DQM 11

The fault was narrowed down in four builds of the chip bench:

.. list-table::
   :header-rows: 1

   * - netlist under the bench
     - program run
   * - RTL
     - pass
   * - ``bufmgr``, ``sdram_io`` or the whole ``zillah_core`` read by Yosys and mapped with ``techmap``
     - pass
   * - the harness's ``rtl.json``, mapped with ``techmap``
     - pass
   * - the harness's ``rtl.json``, written with ``pmuxtree; bwmuxmap`` as the harness does, no mutant on
     - fail, as in the harness

A six-line module with the buffer manager's store into the posted line mask,
``m[4*addr[4:2]+:4] <= m[4*addr[4:2]+:4] | be``, shows it alone. Written
the harness's way it becomes a part-select with a negative base, which
Verilator reads as zeros:

.. code-block:: text

   assign _00_ = _28_[$signed(_07_) +: 32];
   assign _07_ = - { addr[4:2], 2'h0 };

After stores to words 0, 1 and 2 the mask holds ``0000000f`` instead of
``00000fff``. The buffer manager holds the only multi-bit part-select store
at a variable position (the other ``+:`` stores use loop constants), so it is
kept as written under ``[[mutants.keep]]``
with that reason, and its mutants are not drawn until the harness writes the
store correctly. With the keep every run passes in the harness.

The fault was tried again with signoff 1.6d on commit 7c97496, from a copy of
the configuration without the keep block. Sign-off reads a configuration
outside ``signoff/`` with its paths taken from the project's root, so the
committed file was left alone for the trial. The harness still writes the
store the same way, and the workload run fails with no mutant on:

.. code-block:: text

   assign _00925_ = _16677_[$signed(_00924_) +: 32];
   assign _00924_ = - { _03490_[2:0], 2'h0 };

   ERROR run: with no mutant on, run test=workload of zillah_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL, after: 302531200 ERROR processor
   did not reach step 1 within 200 us (SCRATCH 00000000)

The keep stays, and its reason now notes the second trial.

Figures
-------

.. list-table::
   :header-rows: 1

   * - bench
     - all (26 of 30 needed)
     - control (14 of 20 needed)
   * - bufmgr kept, bench of commit 450847e
     - 17 caught, 13 survived, 1 proved equivalent
     - 18 caught, 2 survived
   * - with the STATUS and second memory test checks, refill left out
     - 19 caught, 11 survived, 1 proved equivalent
     - 18 caught, 2 survived
   * - commit 7c97496, refill passing on the design
     - 20 caught, 10 survived, 1 proved equivalent
     - 18 caught, 2 survived, 2 proved equivalent
   * - commit 0486e59 with the bench changes below, run 4 of this round
     - 22 caught, 8 survived, 1 proved equivalent
     - 18 caught, 2 survived, 2 proved equivalent
   * - commit e82b6b9 (PCI protocol fixes, bus checker, master wait states, refill aging check), CI run
     - 23 caught, 7 survived, 1 proved equivalent
     - 18 caught, 2 survived
   * - commit 3fcf70e (test-mode pins at the end of ``reset_pci``), release run
     - 24 caught, 6 survived, 1 proved equivalent
     - 18 caught, 2 survived
   * - commit f972975 (read bursts at one data phase per clock, SRAM pin checker, refill order case), release run
     - 28 caught (one of them by a hang), 2 survived, 1 proved equivalent
     - 18 caught, 2 survived, 2 proved equivalent

Both later rows are whole runs of ``--only bench,coverage,mutants`` with
the committed configuration, in which every bench run passes. Once the
refill run passed on the design, the read burst rate check caught mutant 1.
The draw did not move between the two commits.

Survivors
---------

The draw moved a little with the PCI interface fixes (``1307918``); the
numbers below are those of the run of ``e82b6b9``.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what was done
   * - 15 (all)
     - ``icache.sv:169``, way 0 never hits
     - caught: the refill run calls a line 2 KB away from its own code line 16 times, and a two-way cache must fetch each of the two lines once (the mutant takes 68 and 32 READ bursts)
   * - 24 (all)
     - ``sdram_sched.sv:794``, no direct column issue for a refill
     - caught: the refill run enters the miss on both phases of the SDRAM command slot, and each phase must stay within the 14 cycles of the specification (the mutant takes 15 on one phase, the design 14 and 13)
   * - 25 (all)
     - ``sdram_sched.sv:710``, queue entry 2 never urgent
     - caught: the refill run times eight load misses to one row of a bank while PCI posts 192 row hits to another row of it, and each miss must end within 782 cycles, the bound that an entry passed over eight times going next gives (the design's slowest takes 510, the mutant's 5151)
   * - 11 (all)
     - ``clock_reset.sv:172``, the core acknowledges a PCI stop after two quiet cycles instead of four
     - caught by ``reset_pci`` since the PCI interface fixes and the master wait states; which of the two brought it out was not separated
   * - 2 (all)
     - ``dcache.sv:540``, refill arrival flag stuck at 0
     - open in the chip bench: it acts only when the last refill word arrives before the victim's copy-back is queued. The copy-back line is filled before the refill is requested and takes the next free queue entry, at the latest the one that the refill's own READ frees, so in every one of over 1,300 refills in the runs the copy-back is queued first. The unit bench ``dcache_tb`` now holds the copy-back queue full until the refill has ended, which the interface allows, and the mutant then never ends the miss (watchdog). A chip-level trial evicted four dirty lines of bank 3 while PCI posted row misses into bank 1 with the longest timings, so that the refills were fast and the posted lines were ahead of the copy-backs; the refill run still passed with the mutant. The buffer manager loads the copy-back into its one request register as soon as the posted line there leaves for the crossbar, and the next posted line needs several cycles of snoop first, so the copy-back is queued within a few cycles of its refill's entry into the queue
   * - 27 (all)
     - ``xbar.sv:109``, age order between the two caches inverted
     - caught in the chip bench, applied by hand to a scratch copy: the refill run now loads from a data line one to four instructions before the end of a code line while PCI keeps the scheduler queue full, and both lines lie in one SDRAM row. With two or three instructions the data cache asks first and the instruction cache a few cycles later while both wait, and the data line's READ must come first (``interface.rst``, Ordering). The mutant reads the code line first in those four of the eight passes. The unit bench ``xbar_tb`` also catches it
   * - 6 (all)
     - ``pci_target.sv:174``, read state left out of the phase term
     - open, and equivalent by reasoning: that term now feeds only the posted write count, which also needs a write command, and a read never has one
   * - 3, 18 (all)
     - SRAM read enable stuck at 1, tag clock gate always on
     - caught in the chip bench, applied by hand to a scratch copy: every run now checks each SRAM macro's clock and enable pins against the plan (``sram_pins.rst``). Mutant 3 fails 10 of the 12 runs on a store that drives both ``A_WEN`` and ``A_REN`` high, and mutant 18 fails all 12 on a tag clock edge without an access
   * - 17 (all)
     - scan output multiplexer of chain 5, its scan input stuck at 1
     - caught since ``3fcf70e``: the ``reset_pci`` run now ends in test mode and shifts zeros through every chain, after which every scan output must read 0. In the RTL the chain ends in a tie cell, so a flush of zeros is the one shift whose result the RTL and the laid-out netlist share; the mutant puts 00100000 on AD[15:8]. An earlier note here said that no RTL run could check the scan output, which was wrong
   * - 20 (all)
     - ``pci_arbiter.sv:91``, the guard against two grants removed
     - open: either reset leaves no grant, so the guard acts only on an unreset power-up state
   * - 100 (control)
     - ``pci_target.sv``, target drives its lines in the float state
     - open in the chip bench: the two-state simulation cannot tell a line driven high from one left to its pull-up, so the bus checker does not see the release. The unit bench ``pci_target_tb`` sees the target's output enable and now fails when DEVSEL#, TRDY# and STOP# are driven high for a second clock
   * - 102 (control)
     - ``dcache.sv:668``, copy-back line requested with none pending
     - open in the chip bench; the unit bench ``dcache_tb`` catches it, and now also checks that every copy-back line taken is queued

Sign-off's harness runs only the chip bench, so the unit benches do not
count in its figures. Each unit bench result above was seen by applying
the mutant to a scratch copy of the RTL and running ``make unit-NAME``:
the bench failed with the mutant and passed without it.

The draw over all modules failed with 24 of 30 in the release run of
``3fcf70e``, two short of the bar. In the release run of ``f972975``
(release 1.0) sign-off's mutant check passes: 28 of 30 over all modules
(26 needed) and 18 of 20 in control logic (14 needed). The SRAM pin
check catches 3 and 18 there (both in the ``program`` run) and the refill
order case catches 27 (``refill``), as they did by hand. The read-burst
change of the PCI target moved mutant 6 to another term of the same
module (``pci_target.sv:188``, the read state in the phase term stuck
at 0), which the ``program`` run catches; the term that was equivalent
by reasoning is no longer in the draw. Survivors 2 and 20 stand as
described above, and control survivors 100 and 102 are caught only by
the unit benches.

Rows of that run's ``mutants.csv`` (number, draw, verdict, run, change):

.. code-block:: text

   2,all,survived,,"rtl/dcache.sv:540: the value after 'MS_FILL: begin' stuck at 0, in the logic of u_core.u_dcache.refill_seen"
   3,all,caught,test=program,rtl/sram_256x64.sv:33: u_core.u_dcache.u_way1.ren stuck at 1 at pin A_REN of u_core.u_dcache.u_way1.u_macro
   6,all,caught,test=program,"rtl/pci_target.sv:188: 'state_q == T_READ' stuck at 0, in the logic of u_core.u_pci_target.in_phase"
   18,all,caught,test=program,"rtl/sram_64x64.sv:28: 'bist_en & bist_men' stuck at 1, in the logic of u_core.u_dcache.u_tags.u_gate.enable"
   20,all,survived,,"rtl/pci_arbiter.sv:91: '(grant & (grant - 3'd1)) != 3'd0' stuck at 0, in the logic of u_core.u_pci_arbiter.grant_next"
   27,all,caught,test=refill,"rtl/xbar.sv:109: u_core.u_xbar.waiting[1] inverted in 'waiting[SRC_DCACHE] & waiting[SRC_ICACHE]', in the logic of u_core.u_xbar.older_now"
   100,control,survived,,"rtl/pci_target.sv:321: 'state_q != T_FLOAT' stuck at 1 in ..., in the logic of u_core.u_pci_target.drive"
   102,control,survived,,"rtl/dcache.sv:668: u_core.u_dcache.cb_pending stuck at 1 in 'cb_pending & ~cb_have_line', in the logic of u_core.u_dcache.cb_alloc_valid"

The harness fault was tried a third time on ``e82b6b9``, with signoff
1.6d, from a copy of the configuration without the keep block. The
harness writes the store the same way, and the workload run fails with no
mutant on:

.. code-block:: text

   assign _00929_ = - { _03487_[2:0], 2'h0 };
   assign _00931_ = _16657_[$signed(_00929_) +: 32];

   error run: with no mutant on, run test=workload of zillah_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL, after: 302531200 ERROR processor did
   not reach step 1 within 200 us (SCRATCH 00000000)

A fourth trial on ``d4e7edd``, again with signoff 1.6d and only the
mutant check, stopped the same way after 75 s, with the same two lines at
line 7822 of the harness's ``mutated.v``. A fifth trial on ``ad70b98``,
once more with signoff 1.6d and only the mutant check, stopped after 74 s
with the same message from the workload run. A sixth trial, on a clone of
``f6c2bdb`` with the entry taken out of ``signoff/zillah_chip.toml`` and
only the mutant check, stopped after 114 s with the same message again.
The keep stays, in the 1.1 configuration too, whose reason names the
first five trials. A seventh trial, on a copy of ``7994834`` (the RTL of
2.0) with the entry taken out of ``signoff/zillah_chip.common.toml``, ran
only the mutant check of the 150 MHz grade and stopped after 197 s with the
same message from the workload run:

.. code-block:: text

   error run: with no mutant on, run test=workload of zillah_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL, after: 301781200 ERROR processor did
   not reach step 1 within 200 us (SCRATCH 00000000)

The keep stays for 2.0, with the reason that the release run judged.

An eighth trial, on a copy of ``70b9989`` with the entry taken out of
``signoff/zillah_chip.common.toml``, ran only the mutant check of the
150 MHz grade with signoff 1.6d and stopped after 50 s with the same
message from the workload run:

.. code-block:: text

   error run: with no mutant on, run test=workload of zillah_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL, after: 301781200 ERROR processor did
   not reach step 1 within 200 us (SCRATCH 00000000)

A ninth trial, on a work tree of ``3d2026a`` (the RTL of the third layout
of 2.0) with the entry taken out of the same file, ran only the mutant
check of the 150 MHz grade with signoff 1.6d and stopped after 52 s in the
same way:

.. code-block:: text

   error run: with no mutant on, run test=workload of zillah_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL, after: 301841200 ERROR processor did
   not reach step 1 within 200 us (SCRATCH 00000000)

A tenth trial, on a clone of ``8032cf5`` (the RTL of the fourth layout
of 2.0) with the entry taken out of the same file, ran only the mutant
check of the 150 MHz grade with signoff 1.6d and stopped after 54 s in the
same way:

.. code-block:: text

   error run: with no mutant on, run test=workload of zillah_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL, after: 301841200 ERROR processor did
   not reach step 1 within 200 us (SCRATCH 00000000)

The keep stays, with the reason that the release run judged.

On the mended RTL (``ebb777c``) the draw without the buffer manager caught
27 of 30 mutants and 18 of 20 in control logic. The survivors are 2, 20,
100 and 102 as before and 12, which is the former 11 (the value of
``core_quiet``'s clear in ``clock_reset``) under a new number, still
caught by ``clock_reset_tb``.

On the RTL of the third layout of 2.0 (``4b288e1``) the release run's draw
caught 27 of 30 mutants and 18 of 20 in control logic at 150 MHz, and 28
of 30 and 18 of 20 at 133 MHz. The control survivors 99 and 101 are 100
and 102 under new numbers, moved by the RTL's changes. Each was applied by
hand to a work tree of ``3d2026a``, and ``pci_target_tb`` (89 of 392
checks failed) and ``dcache_tb`` (the copy-back checks) failed on them.

On the RTL of the fourth layout (``fe744eb``) the release run's draw gave
the same figures, and its report describes survivors 99 and 101 as the
same changes: ``'state_q != T_FLOAT' stuck at 1`` in ``pci_target.drive``
and ``cb_pending`` stuck at 1 in ``dcache.cb_alloc_valid``. Applied by hand
to clones of ``22c3f08``, whose RTL and benches are those of ``fe744eb``,
``pci_target_tb`` failed 89 of 392 checks on 99, and ``dcache_tb`` failed
its copy-back checks on 101 ("the line left the cache with its
copy-back").

Bench changes
-------------

The refill run now makes six passes, and the even passes run one more
instruction before the miss, so that the request meets both phases of the
SDRAM command slot. Each phase is judged by its fastest pass, because a
refresh can delay any one of them, and ``refill_cycles`` is the slower of the
two (14 on the design). After the passes the run calls between two code
lines of one instruction cache set, and then evicts 32 dirty data lines
while PCI posts 64 row misses into the refills' bank with the longest SDRAM
timings. The copy-backs then wait up to 32 cycles for a queue entry, but
none outlasts its refill.

The program builder now rejects a load or store offset that does not fit
in 12 bits. It failed at once on boot_full, whose eviction loop used offsets
of 0x800 and 0x1000 and so loaded the dirty line itself and the line 2 KB
below it:

.. code-block:: text

   %Error: rv32_asm.sv:143: Assertion failed in rv32_asm.rv32_program.offset12:
   rv32_asm: offset 2048 at 000000b8 does not fit in 12 bits

That loop now stands with the offsets that it acted with (-0x800 and 0).
It keeps the run's timing through the flood, in which control mutant 94
trips the buffer manager's assertion, and a second loop with base registers
loads two more lines of each set, the second of which evicts the dirty line.
The run now halts at 888 us instead of 673 us. A first version that replaced
the loop outright let mutant 94 survive.

Scheduler finding
-----------------

A trial for mutant 25 posted two lines of row 0x010 of bank 0, one line of
row 0x011 and 30 more lines of row 0x010 before the SDRAM was ready. The
row miss was staged for writing ahead of the younger row hits, whose staging
then waited for it, while its own precharge waited for those hits. The bank
stood still until the refresh forced at five owed:

.. code-block:: text

   100976250 sdram_model: write beat 01003e data 102c DQM 00
   177941250 sdram_model: PRECHARGE bank 0 address 400 DQM 11
   177971250 sdram_model: REFRESH bank 0 address 000 DQM 11
   178046250 sdram_model: ACTIVE bank 0 address 011 DQM 11

The data reached SDRAM correctly, so no bench check fails, but the 77 us
stall goes against the plan's rule that a row hit goes before an older row
miss. The scheduler was then changed (commit d2f7823) so that a bank's
precharge waits only for row hits that can issue, and the discard run now
checks the same pattern.

Bench check
~~~~~~~~~~~

The scheduler now holds a bank's precharge only for row hits that can issue
(commit d2f7823), and the discard run checks for the stall. Before its
delayed read it posts the same 33 lines, one PCI write each, while the SDRAM
waits after reset, and each line must be written (its second WRITE burst)
within a bound counted from its posting or from the mode register load,
whichever is later. The target takes only part of the pattern before the
SDRAM is ready and the rest as the first lines drain, so each line is timed
on its own.

The bound follows from the reset timing. A line of one bank takes 16 SDRAM
clocks, or 22 when tWR, tRP and tRCD must first close and open its row. The
k-th posted line has at most its k older lines and eight younger lines that
pass it ahead of it, and five owed refreshes (12 clocks each) and the mode
register delay add 62 clocks. That gives (k + 9) x 22 + 62 clocks, which is
4.56 us for the row miss (k = 2) and 14.5 us for the last line, far below the
77.5 us of a stall that ends in the refresh forced at five owed.

.. list-table::
   :header-rows: 1

   * - RTL
     - discard run
   * - parent of d2f7823
     - fail: 15 of 33 lines late, the row miss written 77.75 us after the SDRAM's ready
   * - d2f7823
     - pass: the row miss after 0.73 us, the slowest line after 3.93 us of its 8.85 us

On the RTL before the change (the stall also holds the posting back, so the
check reports once the last line has been accepted):

.. code-block:: text

   187014200 ERROR 15 of 33 posted lines not written within their bound, the first 011000 (line 2, 4.56 us)
   187014200 discard: line 011000 written 77.75 us after the SDRAM's ready, the last line 0103e0 after 85.71 us

On d2f7823:

.. code-block:: text

   109974200 discard: 33 posted lines written, the row miss after 0.73 us (bound 4.56), the slowest line 0101c0 after 3.93 us (bound 8.85)

Every bench run passes on d2f7823 with the check, in 23 s of simulation for
the twelve runs. The bound is checked at the reset timing only, and the
mutant draw has not been run again with the check.

Release 2.0
-----------

The release run of 2.0 caught 27 of 30 mutants of the whole draw (1
proved equivalent) and 18 of 20 of the control draw (2 equivalent) at
both grades. The survivors are 2 and 20 as before, 100 and 102 of the
control draw, and 11, new with the RTL of 2.0:

.. code-block:: text

   11,all,survived,,"rtl/clock_reset.sv:194: bit 1 of the value after 'core_quiet <= {core_quiet[2:0], 1'b1};' inverted in 'core_quiet <= '0;', in the logic of u_core.u_clock_reset.core_quiet

With it the core acknowledges a PCI stop after two quiet clocks of its
inbound FIFO instead of four. The locked chip bench cannot tell the two
apart, so a unit bench of ``clock_reset`` (``tb/unit/clock_reset_tb.sv``)
counts the core clocks from the core seeing the PCI side stopped to its
clear of the crossing: 5 with the inbound FIFO empty and 12 with seven
busy clocks first. On a copy of the RTL with the mutant applied by hand it
read 3 and failed:

.. code-block:: text

   clock_reset_tb: clear 3 core clocks after the core saw the stop
   %Error: clock_reset_tb.sv:34: Assertion failed in clock_reset_tb.check: clock_reset_tb: clear 3 clocks after the stop was seen, expected 5 (four quiet clocks)

Sign-off does not run the unit benches, so its draw still counts 11 as
surviving.

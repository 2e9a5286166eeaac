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

The last row comes from a copy of the configuration without the refill run,
which fails on the read burst rate since that check was added. The committed
configuration runs no mutant until refill passes.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what was done
   * - 6 (all)
     - ``cfg_regs.sv:181``, any register write with bit 3 set clears DISCARD
     - caught: the discard run writes ones to SCRATCH and CFG_ADDR, and zero to STATUS, while DISCARD is set
   * - 7 (all)
     - ``mbist.sv:108``, a new start leaves BIST_DONE set
     - caught: the errors run starts a second memory test and expects BIST_DONE low until it ends
   * - 1 (all)
     - ``pci_target.sv:191``, no read word counted as certain
     - the refill run's read burst rate check is aimed at it, and cannot be judged while that run fails on the design
   * - 100 (control)
     - ``pci_target.sv:302``, target drives its lines in the float state
     - open: needs a check that the target releases DEVSEL#, TRDY# and STOP# one clock after driving them high
   * - 3 (all)
     - ``dcache.sv:540``, refill arrival flag stuck at 0
     - open
   * - 4, 18 (all)
     - SRAM read enable stuck at 1, tag clock gate always on
     - open: power only, not seen at the pins
   * - 11 (all)
     - ``clock_reset.sv:153``, one bit of the reset handshake's quiet count set at reset
     - open
   * - 15 (all)
     - ``icache.sv:169``, way 0 never hits
     - open: the refetch lands in the other way, so only timing changes
   * - 17 (all)
     - scan output multiplexer of chain 5 stuck in test mode
     - open: no run sets ``test_mode``
   * - 20 (all)
     - ``pci_arbiter.sv:91``, the guard against two grants removed
     - open: two grants cannot follow a reset
   * - 24, 25 (all)
     - ``sdram_sched.sv:794`` direct column issue, ``sdram_sched.sv:710`` refresh urgency
     - open: needs a run that keeps row hits queued past five owed refreshes
   * - 27 (all)
     - ``xbar.sv:109``, age order between the two caches inverted
     - open
   * - 102 (control)
     - ``dcache.sv:668``, copy-back line requested with none pending
     - open

The control draw passes (18 of 20). The draw over all modules fails with 19
of 30, seven short of the bar.

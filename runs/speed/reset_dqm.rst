DQM around a core reset
=======================

When ``rst_n`` falls, ``clock_reset`` first stops the core and only then
resets it, and ``sd_clk`` runs on for 233 to 320 ns in between. The
scheduler starts no command later than 30 ns after the fall. The interface
specification asks for DQM high from the reset until the next command, and
the SDRAM model of the chip testbench checks it on every ``sd_clk`` edge
after the 30 ns window, apart from the bursts that the window allows.

``sdram_io`` drove DQM high from its own reset up to the first command and
low on every clock after it. Between the fall of ``rst_n`` and the core
reset DQM was therefore low, and the ``reset_core`` run failed three times:

.. code-block:: text

   sdram_model: ERROR DQM 00 42.6 ns after rst_n fell, with no burst in progress
   sdram_model: ERROR DQM 00 135.5 ns after rst_n fell, with no burst in progress
   sdram_model: ERROR DQM 00 33.5 ns after rst_n fell, with no burst in progress

Fix
---

DQM is now high on every clock except the write beats, which carry the
byte masks, and the eight clocks from each READ. Read data follows DQM by
two clocks, so those eight clocks unmask exactly the eight beats of the
burst. A three-bit count in ``sdram_io`` replaces the flop that held the
mask from reset to the first command. No new signal between units was
needed, because no burst starts once the core is about to be reset.

The SDRAM model of the unit benches now also checks that DQM is low on
every clock of a read burst's mask, and the scheduler bench fails with the
count set to five instead of seven.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - chip bench runs passing
     - 11 of 12 (``reset_core`` failing)
     - 12 of 12
   * - ``sdram_io`` cells, chip synthesis at the slow corner
     - 2,116
     - 2,146
   * - chip cells
     - 41,929
     - 42,045

The chip total moves by more than ``sdram_io`` because synthesis buffers
some other nets differently between the two runs. The ten worst core
paths of each run end in the processor (-1.22 ns before, -1.49 ns after)
or in the free-line search of ``bufmgr``, and none passes through
``sdram_io``.

Coverage of the RTL by the bench
================================

Sign-off's coverage check counts the lines and branches of the RTL that the
twelve bench runs reach together, each module's instances counted once. The
bars are 90% of lines and 90% of branches.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 94 s
           note: 5 points in constant functions, or in code that constants switch off, are not counted
   lines     98.201 % (at least 90), 2674 of 2723 covered
   branches  96.511 % (at least 90), 1217 of 1261 covered

.. list-table::
   :header-rows: 1

   * - tree
     - lines
     - branches
   * - commit 6ac11d2
     - 2671 of 2720, 98.2%
     - 1217 of 1260, 96.6%
   * - commit 7c97496, refill passing
     - 2674 of 2723, 98.2%
     - 1217 of 1261, 96.5%
   * - commit 0486e59 with the new refill and boot_full steps
     - 2674 of 2723, 98.2%
     - 1217 of 1261, 96.5%
   * - release run, commit 4dbe2bf (RTL of d2f7823)
     - 2677 of 2726, 98.2%
     - 1217 of 1261, 96.5%

No run uses a coverage pragma, and no ``[[coverage.exclude]]`` entry is needed
or listed. The first run of the check, before DQM was held high outside
bursts, stopped at reset_core and gave no figure, and while the refill run
failed on the read burst rate the check gave none either.

The report names the buffer manager first among the uncovered points (lines
1063, 1064, 1101 and 1102, and the else arms at lines 317 and 415 of
``bufmgr.sv``), and 45 more lines and 40 more branches follow. The new
refill steps and the eviction loop of boot_full leave the figures as they
were, because they reach the same logic under other timing.

Coverage of the RTL by the bench
================================

Sign-off's coverage check counts the lines and branches of the RTL that the
twelve bench runs reach together, each module's instances counted once. The
bars are 90% of lines and 90% of branches.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 114 s
           note: 5 points in constant functions, or in code that constants switch off, are not counted
   lines     98.199 % (at least 90), 2671 of 2720 covered
   branches  96.587 % (at least 90), 1217 of 1260 covered

.. list-table::
   :header-rows: 1

   * - item
     - covered
     - figure
   * - lines
     - 2671 of 2720
     - 98.2%
   * - branches
     - 1217 of 1260
     - 96.6%
   * - coverage pragmas
     - none
     -

The run was made on the tree of commit 6ac11d2, with all twelve runs passing.
The first run of the check, before DQM was held high outside bursts, stopped
at reset_core and gave no figure. No ``[[coverage.exclude]]`` entry is needed
or listed. The report names the buffer manager first among the uncovered
points (lines 1059, 1060, 1097 and 1098, and the else arms at lines 318 and
416 of ``bufmgr.sv`` on that tree), and 45 more lines and 39 more branches
follow.

Since the refill run was given the read burst rate check, it fails on the
design (the last data phase of a 32-word burst follows two wait states), and the coverage check
stops at that run until the design is mended.

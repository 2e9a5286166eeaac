Buffer manager paths at the slow corner
=======================================

The chip synthesis at the slow corner with the func constraints misses the
core clock in several units. While the posted path was traced, the slack
at the registers of each unit was listed from the same synthesis script,
with a report of the worst slack per unit added in a copy kept in the build
folder. ``bufmgr`` had two long paths of its own, each of them worst in one
of the runs, since synthesis shapes them a little differently when other
units change.

- The read stream computed the address of its next line as the first line
  plus the line count, with a 19-bit adder, on every allocation. The carry
  out of that adder decided whether to allocate, and its sum went into the
  pending entry. The path from ``stream_count`` through the adder reached
  ``stream_buf`` and the pending entries.
- The free-line search masked out the line kept for copy-backs with a
  decoded mask from ``reserve_valid`` and ``reserve_line``, ahead of the
  128-line search.

Fix
---

The stream end is now set when the stream starts, to the number of lines
left before the end of the memory window when fewer than four are left,
and the next line address is a register that counts up on each
allocation. No adder remains in the allocation decision or in front of the
pending entries.

The line kept for copy-backs is now marked as held by the engine when it is
reserved, so the search reads only the two user tables. A copy-back that
takes the line keeps the mark, and its queue entry clears it as before. An
assertion checks that the reserved line is always marked.

The ``bufmgr`` bench now reads at the end of the memory window (four lines
asked for with two left, and the last word of the window), and fails when
the stream runs past it. Its idle check counts the reserved line as held.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``bufmgr``
     - worst register slack
     - endpoint
     - cells
   * - as before
     - -0.68 ns
     - ``stream_buf[0]``
     - 9,503
   * - as before, other units changed
     - -1.06 ns
     - ``free_line[2]``
     - 9,491
   * - stream end set at the start, adder still before the pending entry
     - -1.12 ns
     - ``g_pending[3].entry[19]``
     - 9,498
   * - next line counted in a register
     - -0.97 ns
     - ``free_line[0]``
     - 9,555
   * - reserved line marked as held
     - -0.27 ns
     - ``cut_offset[18]``
     - 9,436

These are synthesis estimates without layout. The remaining worst path
subtracts the stream's first line from a queued posted line to find where
a later write cuts the stream.

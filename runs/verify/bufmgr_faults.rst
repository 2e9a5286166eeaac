Buffer manager faults
=====================

Sign-off's mutant draw leaves out ``bufmgr`` because its harness writes
the store into the posted line mask wrongly (see the mutants record). Four faults
planted by hand stand in for it. Each is a patch in ``tests/cases/`` and a
``[[fault]]`` entry in ``signoff/zillah_chip.toml`` that the chip bench
must catch, and each touches only the posted-write, line release, bank
rotation or copy-back logic, so that a change to the read stream leaves
them applicable.

.. list-table::
   :header-rows: 1

   * - fault
     - patch
     - change
   * - posted line byte mask
     - ``bufmgr_mask_byte_lost.patch``
     - byte 0 of every posted word is left out of ``cur_mask``
   * - line release
     - ``bufmgr_read_line_freed_early.patch``
     - ``free_lines`` ignores ``stream_user``, so a read line is free once its fill is done
   * - bank rotation
     - ``bufmgr_cpu_wrong_bank.patch``
     - the processor port fires in the fill port's cycle and writes the neighbouring bank
   * - copy-back reservation
     - ``bufmgr_reserve_to_posted.patch``
     - a new posted line is assembled in ``reserve_line``

Results
-------

Each patch was first applied to a scratch copy and run with ``make bench
SIM_JOBS=2``, then the sign-off check ran on all four with ``signoff run
signoff/zillah_chip.toml --only faults -j 2``.

.. list-table::
   :header-rows: 1

   * - fault
     - ``make bench``
     - sign-off faults check
   * - byte mask
     - 12 of 12 runs fail
     - caught, 0 of 12 runs pass
   * - line release
     - 12 of 12 runs pass
     - not caught
   * - bank rotation
     - 12 of 12 runs fail
     - caught, 0 of 12 runs pass
   * - copy-back reservation
     - 12 of 12 runs fail
     - caught, 0 of 12 runs pass

.. code-block:: text

   FAIL  faults       3 of 4 items passed, 388 s
           fail bufmgr_read_line_freed_early: no item of bench went from pass to fail

The byte mask fault fails on data, for example in the discard run:

.. code-block:: text

   1106268200 ERROR posted lines: SDRAM word 008000 holds 088800c3, expected 08880080

The bank rotation fault fails on data in every run, the workload first:

.. code-block:: text

   246101200 ERROR workload: SDRAM word 002000 holds 5a000001, expected 5a000000

The copy-back reservation fault stops every run on the buffer manager's
own assertion ``reserve_valid |-> engine_user[reserve_line]``, eleven of
them within the first 2.6 us and the errors run at 347.7 us. With the module's assertions removed in a scratch copy, all
twelve runs still fail on the bench's own checks, for example
``ERROR program results: PCI read at 00040000 returned a1c2a1c3, expected
00000037``.

Line release escape
-------------------

The line release fault frees a read line while the stream still has to
send it, and the lowest free line is allocated next. The unit bench
catches it at once, in the case where the target holds read data back
while a later posted line ends the stream:

.. code-block:: text

   FAIL cut stream: stream data: got 00000004, want 00000000 (at 16005000)

The chip bench does not. A probe in a scratch copy, which printed every
allocation of a line that the stream still held, fired once in the twelve
runs: in ``random.1`` at 246.7 us the copy-back reservation took such a
line, and no copy-back wrote it before the stream had sent it. To catch
the fault, the chip bench needs a case in which a delayed read of several
lines is left waiting for its repeat while another master posts lines, or
the processor evicts dirty lines, so that one of them lands in a read line
that has been filled but not yet sent. The entry stays with ``fails =
"bench"``, so the faults check fails until the bench has such a case.

On the read-burst RTL
---------------------

With the target bursting at one data phase per clock and Memory Read
Multiple streaming line after line, all four patches still apply. The
line release fault was run again with ``make bench`` on the RTL of
``6570bed`` and the bench of ``83d1c55``, and three runs now fail:
``random.1`` and ``random.2`` on data read over PCI, and ``read_stream``
on a read with master wait states, whose stream lines are held while the
burst waits and are now handed to the next allocation:

.. code-block:: text

   515184200 ERROR PCI region: PCI read at 000a410c returned e5880a43, expected e5a80a43
   178641200 ERROR stream with master wait states: read at 00101adc returned b8bcb8bd, expected b8acb8ad

``random.1`` and ``read_stream`` are among sign-off's runs, so the faults
check is expected to catch all four on the next sign-off run.

Not checked
-----------

The three faults caught before were not run again on the read-burst RTL
by hand; the sign-off run's faults check covers them.

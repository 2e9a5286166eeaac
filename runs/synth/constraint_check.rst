Constraint check on a deliberately broken SDC
=============================================

``scripts/check_constraints.tcl`` reads a placed DEF (``CHECK_DEF``) or a
netlist (``CHECK_NETLIST``) with the slow views and the layout flow's
constraints, and exits 1 on a constraint that names nothing or on an
endpoint that nothing times. The timer's own lists were not enough on their
own: they name the reset synchronizers' inputs, which the asynchronous reset
bound does time, and the ``sd_clk`` port, which is a clock source; and they
leave out an output whose delay was unset. The script therefore looks each
listed endpoint up for a constrained path and traces every output itself.

``tests/cases/zillah_chip.broken.sdc`` reads the flow file and then names a
register that does not exist in a false path and unsets the output delays of
``sd_a``. On the full synthesized chip:

.. code-block:: text

   check_constraints: FAIL names nothing: [WARNING STA-0349] instance
   'u_core.u_sdram_io.no_such_register' not found.
   check_constraints: FAIL names nothing: [WARNING STA-0471] no valid objects
   specified for -from.
   check_constraints: unconstrained endpoint sd_a[0]
   ...
   check_constraints: FAIL 12 endpoints are unconstrained
   check_constraints: 3 failures

.. list-table::
   :header-rows: 1

   * - constraints
     - names that match nothing
     - unconstrained endpoints
     - exit
   * - ``constraints/zillah_chip.common.sdc``
     - 0
     - 0
     - 0
   * - ``tests/cases/zillah_chip.broken.sdc``
     - 2
     - 12
     - 1

The same two runs on the placed and stitched DEF of an earlier netlist
(``build/pnr/real_d/8_detail.def``, 15 s each) give the same result: the
flow file passes, and the bad input fails with 2 names that match nothing
and 12 unconstrained outputs. The early sign-off run on that DEF passes
``sdc``, ``constrained`` and ``exceptions`` in all three modes, and notes the
scan flops' disabled data checks:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 154 s
           note: paths through the arcs disabled at constraints/zillah_chip.capture.sdc:20,
           constraints/zillah_chip.func.sdc:15, constraints/zillah_chip.shift.sdc:20 are not timed
   PASS  constrained  26 of 26 items passed, 156 s
   PASS  sdc          33 of 33 items passed, 156 s
   SIGNOFF PARTIAL zillah_chip (not signed off): 4 passed

On the placement of the current netlist (``build/pnr/8_detail.def``) the
results are the same: the flow file passes, the bad input fails with 3
failures, and the early sign-off run passes its four checks (``lock``,
``sdc``, ``constrained``, ``exceptions``) in 124 s.

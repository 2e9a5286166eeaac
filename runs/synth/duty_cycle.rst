Core clock duty cycle in the constraints
========================================

The SDRAM read data is captured on the falling edge of ``core_clk``, 2.5
core cycles after the ``sd_clk`` edge that launched it. At 6.667 ns that
window keeps only about half a nanosecond of setup, and the constraints of
1.0 placed the falling edge at exactly half the period. The specification
allows 45 to 55% duty cycle at the pin, so every path between a rising and
a falling core edge must lose 5% of the period (0.333 ns at 150 MHz,
0.375 ns at 133 MHz) in setup and in hold, while paths from rise to rise
and from fall to fall must not.

The constraints now set a clock-pair uncertainty on the rise-to-fall and
fall-to-rise pairs of ``core_clk``, and from ``sd_clk`` to the falling
edge, in every mode but shift. OpenSTA uses a pair's uncertainty instead
of the clock's own, so the pair values are the plain 0.2 ns and 50 ps plus
5% of the period. A source latency on the falling edge was not used,
because it would also move fall-to-fall paths and would depend on how
pessimism removal treats the source latency.

Runs
----

Each run read the slow views (standard cells, pads and SRAMs) and the
placed DEF of the 1.0 layout (``8_detail.def``) in OpenROAD, with
placement wires and ideal clocks, and then one mode file at
``CORE_PERIOD=6.667`` or ``7.5``. The "before" copy of the constraints is
the same set with the duty cycle block taken out. The same four paths were
reported in each run, setup and hold, with ``find_timing_paths`` and
``report_checks -format full_clock_expanded``, and at 150 MHz and 133 MHz
a fifth path from fall to fall:

- rise to fall, input: ``sd_dq[0]`` to ``fall_beat[0]``, launched by ``sd_clk``
- rise to fall, register: ``phase`` to ``fall_beat[0]`` (the load enable)
- fall to rise: ``fall_beat[0]`` to ``rise_beat[0]``
- rise to rise: ``rise_beat[0]`` to ``low_beat[0]``
- fall to fall: ``fall_beat[0]`` to itself, through its load multiplexer

The capture register's pair uncertainty at 150 MHz in func mode:

.. code-block:: text

   3.3335    3.3335   clock core_clk' (rise edge)
   0.0000    3.3335   clock network delay (ideal)
  -0.5333    2.8001   inter-clock uncertainty
  -0.3695    2.4306   library setup time
             0.8428   slack (MET)

Slack in ns, func mode, slow corner:

.. list-table::
   :header-rows: 1

   * - path
     - check
     - 150 MHz before
     - 150 MHz after
     - change
     - 133 MHz before
     - 133 MHz after
     - change
   * - ``sd_dq[0]`` to ``fall_beat[0]``
     - setup
     - 5.3909
     - 5.0576
     - -0.3333
     - 7.4734
     - 7.0984
     - -0.3750
   * -
     - hold
     - 2.0313
     - 1.6979
     - -0.3334
     - 1.6148
     - 1.2398
     - -0.3750
   * - ``phase`` to ``fall_beat[0]``
     - setup
     - 1.1761
     - 0.8428
     - -0.3333
     - 1.5926
     - 1.2176
     - -0.3750
   * -
     - hold
     - 4.7233
     - 4.3900
     - -0.3333
     - 5.1398
     - 4.7648
     - -0.3750
   * - ``fall_beat[0]`` to ``rise_beat[0]``
     - setup
     - 1.8728
     - 1.5395
     - -0.3333
     - 2.2893
     - 1.9143
     - -0.3750
   * -
     - hold
     - 4.2835
     - 3.9502
     - -0.3333
     - 4.7000
     - 4.3250
     - -0.3750
   * - ``rise_beat[0]`` to ``low_beat[0]``
     - setup
     - 4.1828
     - 4.1828
     - 0
     - 5.0158
     - 5.0158
     - 0
   * -
     - hold
     - 1.7954
     - 1.7954
     - 0
     - 1.7954
     - 1.7954
     - 0
   * - ``fall_beat[0]`` to ``fall_beat[0]``
     - setup
     - 5.4580
     - 5.4580
     - 0
     - 6.2910
     - 6.2910
     - 0
   * -
     - hold
     - 0.7607
     - 0.7607
     - 0
     - 0.7607
     - 0.7607
     - 0

At 150 MHz 5% of the period is 0.33335 ns, so the change prints as 0.3333
or 0.3334. The layout flow's own file (the common file read alone) gave
the same changes at 150 MHz to within 0.1 ps. In capture mode the
rise-to-fall and fall-to-rise paths moved by 0.3333 or 0.3334 and the
rise-to-rise path did not move.

To see pessimism removal at work, the routed DEF of the same layout
(``13_eco.def``) was read with the flow's own parasitics
(``13_eco.spef``) and propagated clocks. The clock reconvergence credit
stayed at 0.0918 ns on the rise and fall pairs and 0.1159 ns on rise to
rise, with and without the new lines, and the slack again moved by exactly
the 5% figure:

.. list-table::
   :header-rows: 1

   * - path, routed, 150 MHz func
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``sd_dq[0]`` to ``fall_beat[0]``
     - 0.2716
     - -0.0618
     - 6.1843
     - 5.8510
   * - ``phase`` to ``fall_beat[0]``
     - 1.3329
     - 0.9995
     - 4.1745
     - 3.8411
   * - ``fall_beat[0]`` to ``rise_beat[0]``
     - 1.4668
     - 1.1335
     - 4.2740
     - 3.9407
   * - ``rise_beat[0]`` to ``low_beat[0]``
     - 4.1599
     - 4.1599
     - 1.5634
     - 1.5634

On this 1.0 layout, timed at 6.667 ns with the flow's extraction, the read
capture misses setup by 0.06 ns once the duty cycle is counted. Sign-off's
extraction of a 2.0 layout decides the figure. In capture mode, where the
tester drives ``sd_dq`` against ``core_clk``, the same register kept
+0.053 ns at 150 MHz and +0.220 ns at 133 MHz on that routed layout.

Sign-off read the new lines without a warning in an early run of each
grade on ``8_detail.def`` (``signoff run ... --early``): sdc passed 33 of 33
items, and its record of the constraints as read holds the clock pairs at
0.53335 ns setup and 0.38335 ns hold at 150 MHz and at 0.575 ns and
0.425 ns at 133 MHz, in func and capture. The
only warning in those logs, STA-1010 (no common period between
``core_clk`` and ``pci_clk``), comes from the 6.667 ns period itself and
appears without the new lines too.

Not checked
-----------

- Hold at the fast corner. Every run read the slow views only. The
  uncertainty does not depend on the corner, but no fast run was made.
- Paths from the falling edge to ``sd_clk``. The constraints cover them,
  but the placed chip has none (no endpoint in func mode), so none was
  reported.
- Whole-chip slack. Only these four paths were compared, and the full
  setup and hold of both grades come from sign-off on the 2.0 layout.

PCI protocol at the pins
========================

The bench's master model never inserted a wait state, and nothing in the
bench watched the target's signals after a transaction ended, so findings
of the PCI interface could pass every run. A monitor of the bench's PCI bus,
bound into a build of the frozen RTL (``d2f7823``), counted the clocks in
which TRDY# was still asserted the clock after the last data phase:

.. code-block:: text

   2568200 MON: TRDY# still asserted the clock after the last data phase (DEVSEL# 0)
   MON: late TRDY# 103          (random, seed 1)
   MON: late TRDY# 72           (snoop)

The target samples FRAME# and IRDY# in pad registers, so it sees the end of
a transaction one clock late (design review 3.2). The same lag caused 3.1,
TRDY# released under a master's wait in a read burst.

Protocol checker
----------------

The bench now has a checker on its PCI bus (``pci_protocol_checker`` in
``tb/pci_bus.sv``) and a master model that inserts one to three wait clocks
after a quarter of its data phases in every run but ``workload`` and
``refill``. ``tests/cases/pci_bus_bad.sv`` gives the checker 7 legal and 15
bad sequences, and ``make check-bad-inputs`` requires each bad one to fire
its own rule alone (23 of 23 cases as expected).

On the frozen RTL the checker failed all twelve runs:

.. list-table::
   :header-rows: 1

   * - rule
     - runs
     - violations
   * - release: TRDY#, STOP# or DEVSEL# asserted in the clock after the last data phase
     - all twelve
     - 17 to 986 a run
   * - hold: TRDY#, STOP# or DEVSEL# changed before the phase completed
     - ten runs with master wait states
     - 1 to 364 a run
   * - master release: the bridge's master kept IRDY# asserted in the clock after its phase
     - program, discard, reset_pci, models
     - 11 to 132 a run

The third is design review 3.3. No run lost or repeated data: the models
and the bench's own checks reported no error.

Fixes
-----

The first fix (``618de1f``) took FRAME# and IRDY# from the pads into every
decision of the target, and kept reads at one data phase per clock. On its
layout sign-off's slack check failed a new corner:

.. code-block:: text

   fail setup/func/typ_1p20V_25C: -0.85653 ns (at least 0), pci_irdy_n to
        u_core.u_pci_io.u_ad_gate.u_cell/GATE; 45 of 10266 endpoints miss
   fail setup/func/slow_1p08V_125C: -5.9008 ns (at least 0), pci_irdy_n to
        u_core.u_pci_io.u_ad_gate.u_cell/GATE; 149 of 10266 endpoints miss

The board driver of the specification and the input pad take 6.4 ns of the
7 ns that PCI leaves at the typical corner, and the pad's IRDY# reached the
AD register through its clock gate, the read stream's pointer and the
target's word bookkeeping. The second fix (``1307918``) keeps the pads out
of the read path. A read phase gets TRDY# only once IRDY# is seen asserted
on a phase that has not completed, which a master can no longer withdraw,
so the phase completes at the next edge and the sampled FRAME# tells
whether it is the last. Writes and STOP# phases still end, and hold TRDY#
or STOP# through a master's wait, from the pads, which now reach only the
target's state and its DEVSEL#, TRDY#, STOP# and output enable registers.
The master deasserts IRDY# from TRDY# and STOP# at the pads.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench runs passing
     - read burst of fetched data
     - write throughput
     - refill latency
   * - frozen, ``d2f7823``
     - 0 of 12 with the checker
     - two data phases in three clocks
     - 125.7 MB/s
     - 14 cycles
   * - ``1307918`` and the master fix
     - 12 of 12
     - one data phase in three clocks
     - 125.7 MB/s
     - 14 cycles

The refill run now holds the target to the new rate (31 of 31 read phases
three clocks after the one before). The PCI unit benches pass with the pads
wired in (197 target checks and 61 master checks).

Unchecked
---------

The two-state simulation cannot tell a line driven high from one released
to its pull-up, so the checker does not see whether the sustained
tri-state lines are released one clock after they are driven high. Control
mutant 100 (the target drives in its float state) survives for that
reason. The master model releases FRAME# and IRDY# at once after a target
abort, which no run exercises.

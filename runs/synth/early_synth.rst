Early sign-off on the synthesized chip
======================================

``signoff run signoff/zillah_chip.toml --early build/synth/zillah_chip.v``
reads the three mode files on the synthesized netlist at every corner, with
ideal clocks and no parasitics, and judges the constraints against the locked
limits. Its first run, on a core that held no unit yet, failed twice:

.. code-block:: text

   FAIL  constrained  23 of 26 items passed
           fail endpoints/func: 59 endpoints are unconstrained: pci_ad[0], ...
   FAIL  exceptions   2 of 3 items passed
           fail paths: 9 of 18 exceptions match no path in any mode: ...
   PASS  sdc          33 of 33 items passed

With the pads tied off, the PCI outputs had no path to time and the SDRAM
multicycles and crossing bounds had nothing to match; both failures went as
the units came in. The run on the trial netlist of commit ``846998a``
(42,139 cells) passes every check that an early run makes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 91 s
           note: not proved here, and so in need of the project's proof or
           assertion: the multicycle paths ... at constraints/zillah_chip.common.sdc:103,
           constraints/zillah_chip.common.sdc:104, constraints/zillah_chip.common.sdc:96
   PASS  constrained  26 of 26 items passed, 92 s
           note: timed by set_max_delay alone, with no port budget: pci_rst_n, rst_n
   PASS  sdc          33 of 33 items passed, 92 s
   SIGNOFF PARTIAL zillah_chip (not signed off): 4 passed

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - constrained
     - exceptions
     - sdc
   * - pad ring, empty core
     - 94
     - 23 of 26
     - 2 of 3
     - 33 of 33
   * - PCI units only
     - 2,384
     - 23 of 26
     - 2 of 3
     - 33 of 33
   * - full chip, ``846998a``
     - 42,139
     - 26 of 26
     - 3 of 3
     - 33 of 33

The three multicycle paths rest on the phase assertions in ``sdram_io``, which
the unit bench runs. An early run judges no slack, clock latency or port
reference, so the bidirectional pad inputs of the pad input record pass here
and will fail the whole run. The crossings check, which an early run leaves
out, was run on an unplaced DEF of the same netlist with the listed crossings
and fails on the reset handshake, the raw resets and the grant pads' test
multiplexer. No placed DEF of the full chip was at hand for an early run yet.

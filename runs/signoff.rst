Sign-off runs
=============

The first whole sign-off run of the chip came from ``make signoff`` in a
fresh clone. The layout was built from commit ``f54788a`` (synthesis,
placement, clock trees, routing, decap and fill, GDS with seal ring and
fill, hand-off views), and the sign-off command and the project's own
checks then ran at commit ``194d71f``, whose RTL and layout scripts are the
same. The run's items stood against the open list of that commit, which
keyed the refill run wrongly and still listed the final netlist's build, so
a few items below show as failures rather than open items.

Results by check
----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what it says
   * - design, size, structure, placement, antenna, parasitics
     - pass
     - bond pads have no Liberty and no antenna values, so their pins are not judged
   * - equiv, rtl, corners, grid, macros, sdc, constrained, exceptions, power
     - pass
     - equivalence with the synthesized netlist and with the RTL holds with ``test_mode`` at 0; the multicycle paths rest on the pad-phase assertions in ``rtl/sdram_io.sv``
   * - ir
     - pass
     - static drop at the workload's power, fed at the four pads of each rail: VDD 6.35 mV (0.53%), VSS 4.98 mV (0.41%), against 1.6%
   * - bench
     - 11 of 12 runs pass
     - refill fails on the target's read burst timing (open)
   * - gatesim
     - 22 of 25 items pass
     - every run but refill passes on the synthesized and the final netlist from three random starts and from all ones
   * - coverage, mutants
     - not run
     - both need every bench run to pass
   * - electrical
     - open
     - 118 ports carry the 10 pF board load against the pads' 2.4 pF max_capacitance
   * - slack
     - 58 of 63 items pass
     - the SDRAM read window, the PCI inputs, the PCI output-enable hold at the fast corner and the memory test flags in capture mode miss
   * - clocks
     - 22 of 24 items pass
     - port register spread 0.515 ns against 0.5 ns at the falling-edge capture registers
   * - crossings
     - 8 of 9 items pass
     - six scan-output loopbacks through the ``pci_ad[15:8]`` pads in capture mode have no entry

The slack and clock failures, as the command printed them:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -5.2508 ns (at least 0), sd_dq[7] to
        u_core.u_sdram_io.fall_beat[7]$_DFFE_NP_/D; 60 of 10263 endpoints miss
   fail output_hold/func/fast_1p32V_m40C: -0.51944 ns (at least 0),
        u_core.u_pci_io.ad_oe_q[20]$_DFF_PN0_/Q to pci_ad[20]; 43 of 80 endpoints miss
   fail setup/capture/slow_1p08V_125C: -1.0008 ns (at least 0), sd_dq[7] to
        u_core.u_sdram_io.fall_beat[7]$_DFFE_NP_/D; 16 of 10254 endpoints miss
   fail output_setup/capture/slow_1p08V_125C: -4.5335 ns (at least 0),
        u_core.u_mbist.fail$_DFFE_PN0P_/Q to pci_gnt_n[1]; 8 of 45 endpoints miss
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.51534 ns (at most 0.5),
        u_core.u_sdram_io.fall_beat[5]$_DFFE_NP_/CLK at 2.555, mean 2.04

Every register-to-register and SRAM path meets setup and hold. Each
failure is at a pad, and its cause is in ``doc/plan.rst`` (SDRAM windows)
and ``runs/pnr/clock_route.rst``.

Own checks
----------

The same run's own checks on the routed chip:

.. code-block:: text

   check_clock: rise-edge sinks 7621, insertion 2.026 ns, skew 0.322 ns
   check_clock: fall-edge sinks 16, insertion 3.154 ns, skew 0.025 ns
   check_clock: PASS
   check_spares: spare share 3.57% (at least 2.0%)
   check_spares: farthest cell u_core.u_pci_master._117_ at 139.1 um (at most 150.0 um)
   check_spares: 0 untied spare inputs
   check_spares: PASS
   check_decap: utilization 42.3%, 166748 decap cells, 0 row gaps
   check_decap: PASS
   xcheck: 129 checks, 0 with an unknown control output
   XCHECK PASS

Each own check was seen to fail: an earlier form of the clock check, which
counted the sinks of both edges together, on the trial placement (0.817 ns
of skew; the present form has not been run on a bad input), the spare check on the
first placement (322 untied spare flop clocks) and on
``tests/cases/spares_bad.def``, the decap check on the placed chip before
decap and on ``tests/cases/decap_bad.def``, and the scan shift simulation
on chains 0 and 7 (below).

The scan shift simulation on the CI placement (``make scan-sim``) shifted a
600-bit pattern through six chains of 1,263 and 428 registers; chains 0 and
7 passed no bit, and the cause was not found in this session. The IR drop at
1.25 times the workload power has no own check yet.

CI
--

``.ci/run`` on a fresh clone of commit ``2ae2088`` took 10 minutes:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   OPEN  bench        15 of 16 items passed, 62 s
   OPEN  mutants      1 of 2 items passed, 79 s
   SIGNOFF PARTIAL zillah_chip (not signed off)
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: test_mode=0
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          33 of 33 items passed
   CI: 6 passed, 0 failed

Not run in this session
-----------------------

The routing, DRC and LVS items of this run, and the goals, faults and
record checks, had not finished when the figures above were taken; the open
list and the README say which targets stay unjudged.

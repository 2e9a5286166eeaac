Scan shift simulation
=====================

The chip has eight scan chains: six on ``core_clk``, with the 16 falling-edge
SDRAM capture registers and a lockup latch at the head of chain 0, and two on
``pci_clk``. ``make scan-sim`` writes the netlist of a placed layout
(``SCAN_DEF``, by default ``build/pnr/8_detail.def``), models the cells from
their Liberty functions and shifts each chain with ``test_mode`` and
``pci_req_n[0]`` high, both clocks at 25 MHz, inputs on ``pci_ad[7:0]`` and
outputs on ``pci_ad[15:8]``. It times a single one through every chain, then
shifts 600 pseudo-random bits and compares them at the output.

The testbench reads the chain file that the stitching writes beside the
layout (``scan_chains.txt``, one register a line with its clock edge) and
expects each chain to be exactly as long as its register count. A
falling-edge register that follows the scan input or a rising-edge register
takes its bit in the same cycle, so chain 0 shifts in one cycle fewer than
it has registers. A chain passes when its measured length is the expected
one and none of the 600 bits is wrong. The run ends on ``scan: N passed, N
failed`` and ``SCAN PASS`` or ``SCAN FAIL``.

Result
------

Run on the placement of commit 7c97496 (8,452 scan registers, one lockup
latch), chain 0 passes and chains 1 and 7 pass no bit:

.. code-block:: text

   scan_shift_tb: chain 0 pass: 1266 registers, length 1265 of 1265 expected, 0 of 600 bits wrong
   scan_shift_tb: chain 1 FAIL: 1266 registers, length -1 of 1266 expected, 303 of 600 bits wrong
   scan_shift_tb: chain 2 pass: 1266 registers, length 1266 of 1266 expected, 0 of 600 bits wrong
   ...
   scan_shift_tb: chain 6 pass: 428 registers, length 428 of 428 expected, 0 of 600 bits wrong
   scan_shift_tb: chain 7 FAIL: 428 registers, length -1 of 428 expected, 300 of 600 bits wrong
   scan: 6 passed, 2 failed
   SCAN FAIL

Every 1 shifted into those chains is lost (303 of 303 on chain 1, 300 of 300
on chain 7), and every 0 arrives. The earlier testbench gave the same verdict
(``chain 1 passed no bit``, ``chain 7 passed no bit``), on this placement and
on a second placement of the same commit.

Cause
-----

The stitching, the lockup latch and the testbench are not at fault. Every
chain runs from its ``pci_ad`` input pad through its registers to input A1 of
its ``gen_scan_out_mux`` cell and on to its ``pci_ad`` output pad, every
scan enable comes from ``u_core.scan_en``, and chain 0 passes 600 bits through
its falling-edge head and the latch.

The fault is in ``rtl/clock_reset.sv``. The power-up reset synchronizer
outputs ``core_both_n`` and ``pci_both_n`` reset six registers each through
their asynchronous reset, and unlike every other reset in the design, they
do not pass a ``test_mux`` that selects the reset pin under ``test_mode``:

.. list-table::
   :header-rows: 1

   * - reset
     - lines
     - registers reset
     - chain
   * - ``core_both_n``
     - 123 to 124, 162 to 163
     - ``core_phase[1:0]``, ``core_reset_q``, ``core_clear_q``, ``core_stop``, ``core_ack_q``
     - 1
   * - ``pci_both_n``
     - 179 to 180, 217 to 218
     - ``pci_phase[1:0]``, ``pci_reset_q``, ``pci_clear_q``, ``pci_stop``, ``pci_ack_q``
     - 7

Both synchronizer registers are scan registers on the same chains. While a
0 is shifted through ``core_both_n`` or ``pci_both_n``, the six registers
behind it are held in reset (a stored 0 in the layout, where synthesis keeps
the set registers inverted), so a 1 that reaches them is lost.

Fix
---

Each synchronizer output needs a test multiplexer that hands its six
registers the domain's reset pin in test modes, as ``u_core_reset_mux`` and
``u_pci_reset_mux`` already do for the logic resets. The proposed change,
not applied to ``rtl/``:

.. code-block:: systemverilog

   logic core_both_rst_n;
   logic pci_both_rst_n;

   test_mux u_core_both_mux (
     .functional(core_both_n),
     .test(rst_n),
     .test_mode(test_mode),
     .selected(core_both_rst_n)
   );

   test_mux u_pci_both_mux (
     .functional(pci_both_n),
     .test(pci_rst_n),
     .test_mode(test_mode),
     .selected(pci_both_rst_n)
   );

The four ``always_ff`` blocks then take ``negedge core_both_rst_n`` or
``negedge pci_both_rst_n`` and test the same signal. ``core_logic_n`` and
``pci_logic_n`` keep ``core_both_n`` and ``pci_both_n``, because they already
pass a test multiplexer, and so do the FIFO clears, which are synchronous.
With ``test_mode`` at 0 the logic is unchanged.

A copy of the tree with this change went through synthesis, placement and
the simulation:

.. code-block:: text

   scan_shift_tb: chain 0 pass: 1266 registers, length 1265 of 1265 expected, 0 of 600 bits wrong
   scan_shift_tb: chain 1 pass: 1266 registers, length 1266 of 1266 expected, 0 of 600 bits wrong
   ...
   scan_shift_tb: chain 7 pass: 428 registers, length 428 of 428 expected, 0 of 600 bits wrong
   scan: 8 passed, 0 failed
   SCAN PASS

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - registers
     - expected length
     - committed RTL
     - with the reset multiplexers
   * - 0
     - ``core_clk``
     - 1266 (16 falling-edge)
     - 1265
     - pass
     - pass
   * - 1
     - ``core_clk``
     - 1266
     - 1266
     - no bit, 303 of 600 wrong
     - pass
   * - 2 to 5
     - ``core_clk``
     - 1266 each
     - 1266
     - pass
     - pass
   * - 6
     - ``pci_clk``
     - 428
     - 428
     - pass
     - pass
   * - 7
     - ``pci_clk``
     - 428
     - 428
     - no bit, 300 of 600 wrong
     - pass

Bad input
---------

``make scan-sim-bad`` reruns the simulation on the same layout with
``tests/cases/scan_enable_tied_low.tcl`` applied to the netlist. That script
ties the scan enable of the register halfway along chain 2 to a tie-low cell.
The target fails unless the simulation fails and reports chain 2 as failing.
On the layout with the reset multiplexers:

.. code-block:: text

   scan_enable_tied_low: SCE of u_core.u_cfg_regs.g_lane\[0\].scratch_lane\[0\]$_DFFE_PN0P_ tied low
   scan_shift_tb: chain 2 FAIL: 1266 registers, length -1 of 1266 expected, 317 of 600 bits wrong
   scan: 7 passed, 1 failed
   SCAN FAIL
   scan-sim-bad: chain 2 failed on tests/cases/scan_enable_tied_low.tcl, as it must

The length check was also seen to fail on a chain file with one register
left out of chain 3 (``length 1266 of 1265 expected``), and the testbench
stops on a chain file without clock edges or with none given.

Not checked
-----------

The simulation has no delays, so it says nothing about hold in shift, at the
lockup latch or between the two clocks, which are driven from one source
here. Capture is not simulated, and the memory test pins are not exercised.
Layouts stitched before the chain file carried clock edges
have to be stitched again before the testbench can read them.

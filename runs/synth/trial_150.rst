Trial at 6.667 ns
=================

The chip with the function of release 1.1 was synthesized and placed with
the core clock at 6.667 ns (``CORE_PERIOD=6.667``), in a build folder of its
own, by the flow as it stands for release 1.0: scan flops swapped in after
the floorplan, the RTL's clock gates, 5% OCV (derates of 0.95 and 1.05) and
0.2 ns of setup uncertainty, slow corner, ideal clocks and placement
parasitics. The first trial ran on commit ``7cb467b``; the second on the same
commit with the data cache change below.

Cells at the first synthesis
----------------------------

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - registers
     - worst slack (ideal clocks, fan-out wires)
   * - release 1.0 at 7.5 ns
     - 42,281
     - 8,590
     - -1.344 ns
   * - 1.1 function at 6.667 ns, first trial
     - 42,675
     - 8,590
     - -0.998 ns
   * - with the one-hot fence select
     - 42,580
     - 8,654
     - -0.895 ns

Each count holds 100 pads and 10 SRAMs. The standard cells stay about 38%
above the plan's 31,000, as in 1.0 (``runs/synth/trial.rst``). The tighter
clock adds 394 cells before placement repair.

Failing paths after placement
-----------------------------

``make pnr-paths`` writes every endpoint below zero slack at the placed
stage and groups them by start and end register
(``scripts/report_failing_paths.tcl``, ``scripts/failing_paths.py``).

.. list-table:: First trial: worst slack -1.18 ns, TNS -123.3 ns
   :header-rows: 1

   * - unit
     - paths (start to end)
     - endpoints
     - worst slack
     - cause
   * - ``dcache``
     - ``fence_index`` to ``dirty0``, ``dirty1``
     - 128
     - -1.176
     - The fence scan decodes its 7-bit index into a 128-way select of the valid and dirty flops and then into the clear of the same 128 flops. The select nets span the whole array: one NAND2 took 1.36 ns and the next inverter 1.02 ns.
   * - ``dcache``
     - ``fence_index`` to ``miss_state``, ``fence_index``, ``copy_*``, ``staged``, ``write_count``, ``pb_valid``, ``cb_pending``
     - 32
     - -0.710
     - The same select, read for the scan's next state and the copy start.
   * - ``dcache``
     - ``m2_addr`` to ``valid0``, ``valid1``
     - 3
     - -0.206
     - The victim read of a 64-entry flop array and the clear of the victim's bits.
   * - ``sdram_io``
     - pad registers to ``sd_dq``, ``sd_a``, ``sd_ba``, ``sd_cas_n``
     - 28
     - -0.535
     - Ideal clocks leave out the forwarded clock's own latency through its pad, which the SDRAM outputs are timed against. These paths are judged once the tree is built.
   * - pads
     - ``test_mode`` to PCI pad and FIFO registers
     - 8
     - -0.243
     - The flow's own bound on the test pins, still set at 7.5 ns in that trial's constraints.

A trial repair with ``-repair_tns 100`` and 0.1 ns of margin on the same
database brought the fence paths to +0.09 ns, at the cost of 2,059 new
buffers and 5,749 resized cells, which says that the select is a wire and
fanout problem rather than logic depth. The RTL fix removes it at its cause.

Fix
---

The scan now keeps ``fence_select``, a one-hot copy of its set in 64 flops,
which rotates when the index passes from way 1 to the next set and resets
with the index. The dirty test is an AND-OR of the select with the arrays,
and the clear of each bit takes its own select flop, so no decoded net
spans the array. An assertion in ``dcache`` holds the select equal to the
decoded set on every clock. It failed the data cache's unit bench at once
on a copy that rotated on the wrong way, and it passes on every unit bench
and chip bench run.

.. list-table:: Second trial: worst slack -0.23 ns, TNS -4.0 ns
   :header-rows: 1

   * - unit
     - paths (start to end)
     - endpoints
     - worst slack
     - cause
   * - ``dcache``
     - ``fence_index``, ``fence_select`` to the dirty flops
     - 0
     - +1.01
     - worst dirty endpoint, from -1.176
   * - ``sdram_io``
     - pad registers to ``sd_dq``
     - 16
     - -0.235
     - ideal clocks, as above
   * - pads
     - ``test_mode`` to PCI and FIFO registers
     - 63
     - -0.132
     - the test pin bound, as above
   * - ``bufmgr``
     - ``turn`` to ``cpu_mask``
     - 3
     - -0.101
     - the processor port's byte mask behind the bank rotation
   * - ``icache`` to ``cpu``
     - ``pc_q2`` to ``e_rs2_value``, ``e_target``
     - 2
     - -0.042
     - the fetch address into the execute stage's operand and target

The worst placed slack of -0.23 ns lies within the 0.33 ns (5% of the
period) at which the RTL can be frozen. Every failing register-to-register
path is above -0.11 ns.

Not checked
-----------

Both trials estimate wires from placement with the platform's values,
before the flow's parasitics were correlated with sign-off's extraction.
Hold was not judged, since it needs the clock tree. The SRAM output
registers had +0.06 to +0.13 ns at placement with ideal clocks, which the
layout must keep by placing them at the macro pins.

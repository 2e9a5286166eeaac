Closure at 6.667 ns
===================

The layout of release 2.0 is closed at the 150 MHz grade. The layout flow
itself changed little from 1.0: the RTL fixes of the trial
(``runs/synth/trial_150.rst``), the correlated parasitics and timing views
(``runs/pnr/correlation.rst``), and the constraints of the two grades with
the duty cycle (``runs/synth/duty_cycle.rst``). This record gives the
layout of the RTL freeze, what sign-off's own timing read on it, and two
layout changes that were tried and taken out.

Layout of the RTL freeze
------------------------

The flow of ``9adf59b`` on the RTL of ``bab43ca`` (the same design and flow
as ``bf325e2``), seven router threads, in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup, slow
     - between registers, slow
     - hold, fast
   * - placement (``8_detail``, ideal clocks)
     - -0.35 ns (``sd_dq`` outputs only)
     - 0.000 ns
     -
   * - clock trees (``9_cts``)
     - -0.14 ns
     -
     - -0.33 ns before routing
   * - routed, before the ECO stage
     - -0.317 ns (read capture)
     - +0.090 ns
     - +0.052 ns
   * - routed, after the ECO stage
     - -0.317 ns (read capture)
     - +0.036 ns
     - +0.099 ns

``signoff run signoff/zillah_chip_150.toml --only
parasitics,slack,clocks,electrical`` on that layout passed every item
(parasitics 3, slack 51, electrical 28; the clocks item was still running
when the figures were read and is judged by the release run). Sign-off's
worst paths by group at the slow corner, func mode:

.. code-block:: text

   core_clk   0.0348  u_core.u_dcache.u_way1.dout[62]  (SRAM read; the lockup latch reads 0.0000 by design)
   pci_clk    0.4254  u_core.u_pci_io.stop_n_q
   sd_clk     4.0640  sd_dq[7]
   asynch.    1.2715  u_core.u_sdram_io.sb_fetch_line[4]

``make grade-figures`` on the same layout with sign-off's parasitics:

.. code-block:: text

   150 MHz, flow extraction, slow: between registers setup 0.036 ns (0 ends missing), hold 0.211 ns (0 ends missing)
   150 MHz, signoff extraction, slow: between registers setup 0.034 ns (0 ends missing), hold 0.197 ns (0 ends missing)
   150 MHz, flow extraction, fast: between registers setup 1.845 ns (0 ends missing), hold 0.099 ns (0 ends missing)
   150 MHz, signoff extraction, fast: between registers setup 1.975 ns (0 ends missing), hold 0.094 ns (0 ends missing)
   150 MHz, func: slow: sd_dq to fall_beat: max 0.215 ns over 16 endpoints
   150 MHz, capture: slow: PCI inputs to their pad registers: max 0.188 ns over 43 endpoints, worst pci_req_n[1]

Between registers, the two extractions now agree to 0.014 ns on setup and
0.014 ns on hold. The pad windows do not: the flow's own extraction read
the read capture at -0.317 ns and the test start pin in capture mode at
-0.080 ns, where the same timer on sign-off's parasitics reads +0.212 and
+0.188 ns. The launching ``sd_clk`` came out 0.31 ns later and the
``sd_dq`` pad 0.2 ns slower on the flow's extraction. The cause was not
traced further, and the pad windows are judged on sign-off's parasitics.

The own checks that need no sign-off run passed on that layout: clock
insertion 2.551 ns and skew 0.492 ns over both edges, spare share 3.50%
with every cell within 141.1 um of a group, no decap gap, scan shift
through all eight chains, and the four-state check.

Tried and taken out
-------------------

SRAM output registers at the pins. Each SRAM's output registers were
held in two rows in front of its data pins during global placement. The
SRAM reads gained in the flow (+0.036 to +0.100 ns between registers), but
the tree came out 0.1 to 0.2 ns later overall, the falling-edge capture
registers 0.05 ns after the latest rising sink, and the clock check read
0.608 ns of skew. Asking the tree for the falling-edge sinks 0.55 ns early
instead of 0.45 ns, on that placement, moved every rising sink later
(insertion 2.86 ns) and left 0.012 ns between registers. Both changes were
taken out, and the registers stand where the timing-driven placer puts
them, one enable multiplexer and up to two buffers from the pin.

The ``sd_clk`` toggle register's clock asked 0.15 ns early (to launch the
read data sooner) came out no earlier than its neighbours, so that request
was taken out too. Within the 0.6 ns skew limit the launch and the capture
can gain at most the 0.2 ns between the toggle register and the earliest
rising sink.

First release runs
------------------

The first release run, of ``0342eea``, built the layout of the freeze
again byte for byte (the same DEF at placement, routing and ECO) and
failed sign-off's crossing check at both grades: the PCI side's sampler
of 6.1 had made ``pad_stage`` feed two flops (review case 6.6). The runs
were stopped, and ``afe8ca4`` gives the PCI side a catch register of its
own.

With that one flop more the layout came out different. The second release
run, of ``afe8ca4``, had -0.142 ns between registers after the ECO stage,
on ``u_core.u_dcache.u_tags.dout[11]``: the SRAM pin's one-drive buffer
carried 240 um of wire to a register on the far side of the macro, and
the routed repair changed no cell, neither at its default price of area
nor at 20% of area for 1% of the period, with or without moving cells.
On that database a larger buffer alone gained up to 0.40 ns:

.. code-block:: text

   sg13g2_buf_1: -0.142   sg13g2_buf_2: +0.086   sg13g2_buf_4: +0.177   sg13g2_buf_8: +0.263

That run was stopped too. The ECO stage now sizes up the buffers and
inverters of every path between registers under 0.1 ns, keeping the size
that gains most for the path (``e1631ae``). On the stopped run's routed
database it sized 43 cells and left +0.023 ns between registers and
+0.095 ns of hold at the fast corner on the re-extracted wires, with
0.534 ns of skew. The release run of ``e1631ae`` is recorded in
``runs/release_2.0.rst``.

The SRAM reads are the chip's critical paths at 150 MHz, and the output
registers are placed by the timing-driven placer rather than at the pins,
so each new layout can move them by a wire's length. Holding them at the
pins is the fix that S1 names. The layout of the mended RTL holds them
there with the skew inside its target (``runs/pnr/closure_mends.rst``).

Not checked
-----------

The layouts that were taken out were not signed off. Hold at the fast
corner on the flow's extraction was read for the freeze layout only.

Clock skew over both edges
==========================

The clock check used to give one skew figure for each edge of ``core_clk``,
so the falling-edge sinks were compared only among themselves. The
``fall_beat`` capture registers take data launched by rising-edge
registers half a period earlier, so their place against the rising-edge
sinks counts as much as any other skew. The check now measures each sink
from the edge at the clock port that clocks it, as the timer classes the
sink, and takes one skew over all of them: the rising-edge registers, the
SRAM ``A_CLK`` and ``A_BIST_CLK`` pins behind their clock gates, the other
sinks behind the clock gates, the 16 ``fall_beat`` registers and the scan
lockup latch, which the timer counts on the falling edge. A falling-edge
sink's arrival is taken less half the period.

Results
-------

Both layouts were timed at the slow corner with their own extracted
parasitics. The release layout is that of the last release run (old board
model). The new layout is the same RTL built on the new board model, whose
constraints give the core clock pad an input edge of 0.30 ns. This commit's
constraints give it 1.0 ns, and both were tried on the new layout.

.. list-table::
   :header-rows: 1

   * - layout, constraints
     - rising-edge sinks (ns)
     - falling-edge sinks (ns)
     - insertion (ns)
     - skew over both edges (ns)
   * - release, this commit's
     - 1.852 to 2.289
     - 2.998 to 3.077
     - 3.077
     - 1.225
   * - new, this commit's
     - 1.606 to 1.972
     - 2.730 to 2.888
     - 2.888
     - 1.282
   * - new, those it was built with
     - 1.596 to 1.962
     - 2.225 to 2.384
     - 2.384
     - 0.787

Every row fails the 0.6 ns limit, and insertion stays within 3.5 ns. The
old form of the check read 0.436 ns on the rising edge and 0.024 ns on the
falling edge of the release layout, and passed.

.. code-block:: text

   check_clock: 7617 clock pins, 0 without an arrival, 3441 of them behind clock gates
   check_clock: rise-edge sinks 7600, insertion 1.852 to 2.289 ns, from u_core.u_sdram_io.sd_dq_out[15]$_SDFFE_PP0P_/CLK to u_core.u_icache.pc_q2[10]$_DFF_P_/CLK
   check_clock: fall-edge sinks 17, insertion 2.998 to 3.077 ns, from u_core.u_sdram_io.fall_beat[2]$_DFFE_NP_/CLK to scan_lockup_0/GATE_N
   check_clock: skew over both edges 1.225 ns (at most 0.6 ns)
   check_clock: FAIL, skew above 0.6 ns

The gap comes from the core clock's input pad, whose falling edge is much
slower than its rising edge on a slow input edge. On the release layout the
pad's output rises 0.14 ns after the port and falls 1.33 ns after it, and
the tree below the pad gives the falling-edge registers 1.69 ns, close to
the rising sinks' 1.71 to 2.15 ns. With the 0.30 ns input edge the
difference is smaller but still above the limit. The tree builder balances
the sinks of one edge, so the falling-edge registers need their clock taken
from an earlier point of the tree, by about the pad's difference.

The tree
--------

The tree stage used to hang the capture registers' inverters one level up
the tree, which had been enough while skew was judged for each edge apart.
It now asks for the clock of every falling-edge sink early by a pin
latency, which the tree builder of the make include builds as skew
(``flow/cts.tcl``). The first ask, 0.40 ns on the 16 capture registers,
left the lockup latch, which the timer also counts on the falling edge,
as the latest sink at 2.49 ns (0.70 ns of skew). The latch now joins them,
and the ask is 0.45 ns. Each layout below is a fresh build with its own
extraction, timed at the slow corner by ``scripts/check_clock.tcl``.

.. list-table::
   :header-rows: 1

   * - layout
     - rising-edge sinks (ns)
     - falling-edge sinks (ns)
     - insertion (ns)
     - skew over both edges (ns)
   * - new board model, inverters one level up (``board_model_a``)
     - 1.596 to 1.962
     - 2.225 to 2.384
     - 2.384
     - 0.787 (fail)
   * - capture registers 0.40 ns early (layout of ``391f748``)
     - 1.790 to 2.147
     - 2.169 to 2.492
     - 2.492
     - 0.702 (fail)
   * - capture registers and latch 0.45 ns early (``integrated_a3``)
     - 2.050 to 2.496
     - 2.330 to 2.363
     - 2.496
     - 0.446
   * - the same on the read-burst RTL of ``6570bed``
     - 1.654 to 2.078
     - 2.030 to 2.122
     - 2.122
     - 0.468

The release run's figures are in ``runs/signoff.rst``.

Bad input
---------

``tests/cases/clock_late_sram.tcl`` puts three delay cells between the
first SRAM's gated clock and its ``A_CLK`` pin. ``make check-bad-inputs``
requires the check to fail on skew with that SRAM pin as the latest sink,
so the case shows that an SRAM behind its clock gate is counted even where
the clean layout already fails. On the release layout:

.. code-block:: text

   clock_late_sram: u_core.u_bufmgr.g_bank\[0\].u_bank.u_macro/A_CLK behind 3 delay cells
   check_clock: latest sink 3.718 ns at u_core.u_bufmgr.g_bank[0].u_bank.u_macro/A_CLK (rise)
   check_clock: insertion delay from the port 3.718 ns (at most 3.5 ns)
   check_clock: skew over both edges 1.866 ns (at most 0.6 ns)
   check_clock: FAIL, insertion delay above 3.5 ns
   check_clock: FAIL, skew above 0.6 ns

CI runs the bad inputs on the placed chip, whose clock nets have no tree
yet and spread the sinks from 15.0 to 21.4 ns, so three cells left the
SRAM short of the latest sink there, and CI failed on the case. The case
now puts 24 cells in front of the SRAM. On the placed chip of ``2e9d885``
the SRAM is the latest sink at 31.8 ns, and on the routed chip of the
read-burst RTL at 15.8 ns, and the check fails on skew and insertion in
both.

The cut tree of ``tests/cases/clock_cut_tree.tcl`` still fails on 94 clock
pins without an arrival. On the new layout, with this commit's
constraints, the two cases failed in the same way: the late SRAM was the
latest sink at 3.597 ns (skew 1.990 ns), and the cut tree left 18 clock
pins without an arrival.

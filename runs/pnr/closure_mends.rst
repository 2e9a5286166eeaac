Closure of the mended RTL
=========================

The eleven RTL mends of 2.0 (the reset crossing, the PCI target and
master, the read cut, the scheduler's row owner and the instret count)
change no path that was critical, but every change of the netlist moves
the placement, and the layout of ``e1631ae`` had kept only +0.024 ns
between registers at 150 MHz. This record gives the layouts that led to
the flow of ``abf8536`` and the one that the release run builds.

Every layout below was built with ``make pnr-gds`` on seven threads in the
main build folder, from the commit named or from that commit with the
change in the row not yet committed. Figures are the flow's own, on its
extraction of the routed chip at the slow corner, except where sign-off is
named (``signoff run ... --only`` on the same layout).

.. list-table::
   :header-rows: 1

   * - layout
     - RTL and flow
     - between registers, before and after the ECO stage
     - what it showed
   * - 1
     - RTL of ``bfbbc8f`` (all mends but the PERR# gate in the core), flow of ``70b9989``
     - -0.437 / -0.152 ns
     - the branch target path from the fetch address (``u_icache.pc_q2``) to ``u_cpu.e_target``, 950 um long, with weak logic cells that the sizing step did not touch; it had read -0.074 ns on the sizing step's estimate
   * - 2
     - RTL of ``41721aa``
     - stopped at global route
     - 119 gcells one to three tracks over at the mouth of the pin channel between the two tag SRAMs
   * - 3
     - Metal3 adjustment 0.15
     - stopped at global route
     - 31 gcells one or two tracks over at the same mouth, each with free tracks
   * - 4
     - overflow limit 40, ECO stage in rounds with setup repair in each
     - -0.523 / -0.023 ns (round 1), -0.082 ns (round 2)
     - detailed routing cleared the overflow in its first iteration; the second round's setup repair inserted 4,048 buffers and took the worst end to -0.178 ns before sizing
   * - 5
     - setup repair in the first round alone
     - -0.523 / -0.023 ns, then -0.030 ns
     - ``u_dcache.u_tags.dout[11]``: the SRAM clock 0.12 ns after its output register, which stood 400 um away
   * - 6
     - SRAM clock pins asked 0.15 ns early
     - -0.434 / -0.055 ns
     - the request moved the tag SRAM's clock only 0.05 ns against its register, which stood at x = 1,385 um, east of the clock column
   * - 7
     - SRAM output registers held at their pins during global placement
     - +0.018 / +0.137 ns
     - skew 0.468 ns; sign-off's capture mode missed setup from ``sd_dq`` into the falling-edge capture registers at the typical (-0.011 ns) and fast (-0.055 ns) corners, where the tree was 0.3 ns shorter than before
   * - 8
     - falling-edge sinks asked 0.35 ns early instead of 0.45, SRAM clocks 0.10 ns
     - -0.155 / -0.082 ns
     - the data cache's way 1 SRAM clock came 0.365 ns after its output registers
   * - 9
     - SRAM clock request taken out, falling-edge sinks back at 0.45 ns
     - +0.189 / +0.189 ns (nothing to repair)
     - skew 0.527 ns; sign-off's capture mode missed setup on the BIST start pin by 0.428 ns: hold repair had put 1.9 ns of delay on the pad's net shared with the PCI request register
   * - 10
     - the BIST start pin at one period in the flow's constraints (``abf8536``)
     - -0.014 / +0.134 ns
     - skew 0.551 ns; sign-off's slack, clocks, electrical and parasitics passed at 150 MHz, and slack at 133 MHz
   * - 11
     - RTL of ``ebb777c`` (pad reset interlock), flow of ``abf8536``
     - +0.042 / +0.117 ns
     - the layout of the release run; below

Layout 11 is the one that the release run rebuilds from a fresh clone
(DEF SHA-256 ``e12952d6981d38b5...`` in the main build folder). On the
flow's parasitics, hold at the fast corner was +0.101 ns after the ECO
stage, the own clock check read 2.675 ns of insertion and 0.551 ns of skew
over both edges, and global route left one gcell over. Sign-off on the
same layout:

.. code-block:: text

   zillah_chip_150  PASS parasitics 3 of 3, electrical 28 of 28, slack 51 of 51, clocks 24 of 24
                    hold_slack_ns=0.094683 (setup reads 0 at the lockup latch, which borrows)
   zillah_chip      PASS parasitics 3 of 3, electrical 28 of 28, slack 51 of 51
   zillah_chip_150  PASS structure 7 of 7, crossings 10 of 10, equiv 6 of 6

What changed in the flow, and why:

- The ECO stage works in up to three rounds on the wires that the last one
  routed, and its sizing step tries every larger drive of a combinational
  cell's kind, not only buffers and inverters (``ed2e800``).
- Metal3 keeps 85% of its tracks at global route, and up to 40 gcells one
  or two tracks over are let through to detailed routing (``06a4cad``).
- Each SRAM's output registers stand in two rows in front of its data pins
  during global placement (``6c4f5ac``), as review case S1 asks. The SRAM
  reads no longer bind after the tree (0.000 ns between registers at
  ``9_cts`` on layouts 7, 9, 10 and 11, where layouts 1 to 6 read -0.46 to
  -0.55 ns there).
- The BIST start pin keeps one core period in the flow's constraints, as
  capture mode times it (``abf8536``).

Asking the tree for the SRAM clocks early was tried on layouts 6 to 8 and
taken out. The tree builder honoured a third of the request at most, and
the plan keeps SRAM clocks unplanned because they count in the 0.6 ns
skew target.

Not checked here: a layout that would keep the best of the ECO rounds
when a later round reads worse (layouts 4 and 8 ended on their worse
round), and the tree's skew over many layouts. The skew of layouts 7 to 11
lay between 0.468 and 0.551 ns.

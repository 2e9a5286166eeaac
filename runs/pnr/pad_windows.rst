Input windows at the pads
=========================

Until the corrected board model, sign-off's setup check at the slow corner
missed every input window at the pads: the SDRAM read capture, the PCI
input registers, PERR# behind PAR, and the registers that PCI's rules
drive from FRAME#, IRDY#, TRDY# and STOP# at the pads. This record gives
the cause, the change of model, and every window before and after.

Cause
-----

The earlier limits named a board driver, ``sg13g2_buf_8``, and the
constraints put it ahead of every input, driving the 10 pF board load
(``set_load`` also loads the bidirectional ports). Every interface budget
is already stated at the pin, so the driver's 5.0 ns at the slow corner
was counted twice. It also gave each input pad an edge of several
nanoseconds, beyond the pads' 3.5 ns tables, and the pad's falling delay
grows with the edge, to 5.4 ns. The pad's rising delay does not, and is
0.04 ns at the fast corner, so setup (a falling input at the slow corner)
and hold (a rising one at the fast corner) added up to less than zero for
every input window:

.. code-block:: text

   slow, setup: 8.000 input delay, 5.841 sd_dq[1] (inout), 6.251 gen_sd_dq[1].u_pad/p2c
   fast, hold:  4.500 input delay, 2.159 sd_dq[11] (inout), 0.041 gen_sd_dq[11].u_pad/p2c

The same driver's 2.4 pF output limit is what the electrical check held
every bidirectional port to, and the 10 pF load plus the pad's own
0.29 pF lay past the end of the pads' tables.

Change
------

The limits of the specification now name no driver and put 9.5 pF on
every output and bidirectional port. The constraints give each input its
board edge with ``set_input_transition`` (slow edge for ``-max``, fast edge
for ``-min``), derived in ``doc/plan.rst`` (Board model). Three further
changes came out of the first layouts on the new model:

- The transitions are 20 to 80% times. The timer reads them in the measure
  of the first library loaded, the standard cells, and converts them to
  the pads' 10 to 90%. The first trial gave 10 to 90% values, which
  reached the pads a third slower than intended.
- ``test_mode`` now arrives with a 2.6 ns edge, and the pad takes about
  2.5 ns on it. In the layout flow's own constraints the test pins were
  timed against the 7.5 ns core period, and placement left 5,749
  scan-enable endpoints missing by up to 3.1 ns, which only the layout
  flow times that way. The flow now gives the test pins five core periods
  of setup into core registers, as near shift's 40 ns as the period
  allows. Sign-off's shift and capture modes time them as before.
- In capture mode the SDRAM data pins were timed against the forwarded
  ``sd_clk``. With an edge at the pin and no driver delay, a change at
  that clock's edge reached the falling-edge capture registers 2.1 ns
  ahead of their hold edge at the fast corner. The tester drives every
  pin against ``core_clk``, the clock it supplies, and the capture mode
  now times ``sd_dq`` that way, within the same quarter period.

Figures
-------

Before: the release layout of ``3fcf70e`` (layout of ``0c29524``) and
the record of ``0ae0890``, by ``signoff run --only slack,electrical``.
After: the chip of ``f5b8bf2`` rebuilt with the corrected model, the
transitions in 20 to 80% and the tree below, judged by ``signoff run
--only slack,electrical`` (run ``board_model_b`` in ``runs/runs.csv``).
Slacks per window come from ``scripts/report_pad_windows.tcl`` on
sign-off's parasitics, one corner a session, because sign-off's own
reports name only the worst path into each register, which for the pad
registers is often their enable loop.

.. list-table::
   :header-rows: 1

   * - window
     - setup, slow, before (ns)
     - setup, slow, after (ns)
     - hold, fast, before (ns)
     - hold, fast, after (ns)
   * - ``sd_dq`` to ``fall_beat``, 16 registers
     - -5.35
     - +2.40
     - +4.83
     - +2.58
   * - PCI inputs to their pad registers, 44
     - -2.84
     - +2.75
     - +1.52
     - +0.29
   * - ``pci_par`` to the PERR# registers, 2
     - -3.53
     - +2.88
     - +1.65
     - +0.34
   * - FRAME#, IRDY#, TRDY#, STOP# into target and master, 39
     - -4.07
     - +1.20
     - not recorded
     - +0.19
   * - registers to PCI outputs (output enables among them), 45
     - met
     - +1.27
     - met
     - +0.19
   * - memory test flags to ``pci_gnt_n``, capture mode, 2
     - met
     - +2.61
     - met
     - +3.44
   * - ``sd_dq`` to ``fall_beat``, capture mode
     - -1.10
     - +1.14
     - not timed against ``core_clk``
     - +2.60

As expected from the double count, setup at the slow corner gained about
8 ns on the SDRAM read window and 5 to 6 ns on the PCI inputs, and hold
at the fast corner lost about 2 ns on the read window and 1.2 ns on the
PCI inputs, which hold repair covers with delay cells at those
registers.

With the pads met, sign-off's setup check is left with one path between
registers in the data cache (-0.009 ns at ``snoop_match[1]``), and the
electrical check with one SRAM pin on a constant net over its slew limit
(0.628 ns against 0.595 ns). Both are listed in ``signoff/pending`` for
the closure stages. The 118 capacitance failures at the bidirectional
pads are gone: their outside pins carry 9.77 pF, inside their tables.

Release run
-----------

The same script on the layout of the release run of ``f972975``, which
also carries the read bursts at one data phase per clock and the ECO
stage, with sign-off's parasitics of that run and the hand-off constraints
(setup at the slow corner, hold at the fast one, in ns):

.. list-table::
   :header-rows: 1

   * - window
     - setup, slow
     - hold, fast
   * - ``sd_dq`` to ``fall_beat``, 16 registers
     - +2.59
     - +2.53
   * - PCI inputs to their pad registers, 44
     - +2.96
     - +0.07 (``pci_devsel_n``)
   * - ``pci_par`` to the PERR# registers, 2
     - +2.40
     - +0.36
   * - FRAME#, IRDY#, TRDY#, STOP# into target and master, 48
     - +0.93 (``pci_frame_n`` to ``trdy_n_q``)
     - +0.37
   * - registers to PCI outputs, 45
     - +1.24
     - +0.21
   * - memory test flags to ``pci_gnt_n``, capture mode, 2
     - +3.24
     - +2.89
   * - ``sd_dq`` to ``fall_beat``, capture mode
     - +0.66
     - +2.79
   * - PCI inputs to their pad registers, capture mode, 43 and 42
     - +0.54 (``pci_req_n[1]``)
     - +0.07

The script printed in functional mode:

.. code-block:: text

   pad_windows: slow: sd_dq to fall_beat: max 2.591 ns over 16 endpoints, worst sd_dq[1] to u_core.u_sdram_io.fall_beat[1]$_DFFE_NP_/D
   pad_windows: slow: PCI inputs to their pad registers: max 2.963 ns over 44 endpoints, worst pci_ad[4] to u_core.u_pci_io.bus_ad[4]$_DFF_PN0_/D
   pad_windows: slow: PAR to the PERR# registers: max 2.399 ns over 2 endpoints, worst pci_par to u_core.u_pci_io.perr_oe_q$_DFF_PN0_/D
   pad_windows: slow: FRAME#, IRDY#, TRDY#, STOP# into target and master: max 0.928 ns over 48 endpoints, worst pci_frame_n to u_core.u_pci_io.trdy_n_q$_DFF_PN1_/D
   pad_windows: slow: registers to PCI outputs: max 1.243 ns over 45 endpoints, worst u_core.u_pci_io.gnt_n_q[1]$_DFF_PN1_/Q to pci_gnt_n[1]
   pad_windows: fast: sd_dq to fall_beat: min 2.534 ns over 16 endpoints, worst sd_dq[8] to u_core.u_sdram_io.fall_beat[8]$_DFFE_NP_/D
   pad_windows: fast: PCI inputs to their pad registers: min 0.068 ns over 44 endpoints, worst pci_devsel_n to u_core.u_pci_io.bus_devsel_n$_DFF_PN1_/D
   pad_windows: fast: PAR to the PERR# registers: min 0.360 ns over 2 endpoints, worst pci_par to u_core.u_pci_io.perr_n_q$_DFF_PN1_/D
   pad_windows: fast: FRAME#, IRDY#, TRDY#, STOP# into target and master: min 0.369 ns over 48 endpoints, worst pci_trdy_n to u_core.u_pci_io.irdy_n_q$_DFF_PN1_/D
   pad_windows: fast: registers to PCI outputs: min 0.207 ns over 45 endpoints, worst u_core.u_pci_io.ad_q[25]$_DFF_PN0_/Q to pci_ad[25]

and in capture mode:

.. code-block:: text

   pad_windows: slow: sd_dq to fall_beat: max 0.657 ns over 16 endpoints, worst sd_dq[1] to u_core.u_sdram_io.fall_beat[1]$_DFFE_NP_/D
   pad_windows: slow: PCI inputs to their pad registers: max 0.538 ns over 43 endpoints, worst pci_req_n[1] to u_core.u_pci_io.bus_req_n[1]$_DFF_PN1_/D
   pad_windows: slow: memory test flags to pci_gnt_n: max 3.243 ns over 2 endpoints, worst u_core.u_mbist.done$_DFFE_PN0P_/Q to pci_gnt_n[0]
   pad_windows: fast: sd_dq to fall_beat: min 2.788 ns over 16 endpoints, worst sd_dq[8] to u_core.u_sdram_io.fall_beat[8]$_DFFE_NP_/D
   pad_windows: fast: PCI inputs to their pad registers: min 0.068 ns over 42 endpoints, worst pci_devsel_n to u_core.u_pci_io.bus_devsel_n$_DFF_PN1_/D
   pad_windows: fast: memory test flags to pci_gnt_n: min 2.891 ns over 2 endpoints, worst u_core.u_mbist.fail$_DFFE_PN0P_/Q to pci_gnt_n[1]

Against the after column, the FRAME#, IRDY#, TRDY# and STOP# group now
has 48 ends against 39 and its setup went from +1.20 to +0.93 ns. The
read-burst change of the target came in between the two layouts; which
of its changes moved the group was not traced. Sign-off's slack check
passed every item of this run.

What went unchecked
-------------------

The before column mixes two layouts of the same RTL (``0ae0890`` for the
read window's hold, the release of ``3fcf70e`` for the rest), and the
hold from FRAME#, IRDY#, TRDY# and STOP# was not recorded before. The
after column is one layout of the RTL at ``f5b8bf2``; the read-burst
change of the target moves the FRAME# and IRDY# paths again.

Release 1.1
-----------

Release 1.1 adds one window, PERR# from the pad to the PCI parity event
toggle, through the 1.6 mm hop from the north pad, four spare inverters
and three gates (``runs/pnr/eco_perr.rst``). The script, with that group
added, on the 1.1 layout with sign-off's parasitics of the 1.1 release
run (``make signoff-eco`` in a fresh clone of ``2a2903b``, the layout of
``eco_perr_e``, which gave the same figures), in ns:

.. list-table::
   :header-rows: 1

   * - window
     - setup, slow
     - hold, fast
   * - ``pci_perr_n`` to ``event_toggle[0]``, functional mode
     - +2.24
     - +0.35
   * - ``pci_perr_n`` to ``event_toggle[0]``, capture mode
     - +17.74
     - +0.35

.. code-block:: text

   pad_windows: slow: PERR# to the parity event toggle: max 2.240 ns over 1 endpoints, worst pci_perr_n to u_core.u_pci_cdc.event_toggle[0]$_DFFE_PP_/D
   pad_windows: fast: PERR# to the parity event toggle: min 0.347 ns over 1 endpoints, worst pci_perr_n to u_core.u_pci_cdc.event_toggle[0]$_DFFE_PP_/D

The other windows moved by 0.01 ns at most against the same script on the
1.0 release layout with its own sign-off parasitics, which gives no timed
path for the PERR# group: FRAME#, IRDY#, TRDY# and STOP# went from +0.928
to +0.934 ns of setup, the PCI outputs from +1.243 to +1.237 ns, and PAR
to the PERR# registers from +0.360 to +0.358 ns of hold.

Input windows at the pads
=========================

In the layout of commit ``0ae0890``, sign-off's setup check at the slow
corner missed at the SDRAM read capture registers and at the PCI input
registers, and nowhere else. The layout of the PCI protocol fixes adds
the paths from the FRAME#, IRDY#, TRDY# and STOP# pads
(``runs/pnr/protocol_layout.rst``). This record shows why no choice of capture edge or clock placement
meets those windows under the board driver of the specification, and what
was left as it is.

Figures
-------

The layout of commit ``0ae0890`` (the release layout of that time, rebuilt)
was judged by ``signoff run --only slack,electrical``. Its setup slacks at the slow
corner are sign-off's. The hold slacks of the same pad paths at the fast
corner come from a timing run of OpenROAD on sign-off's fast-corner
parasitics, with a script written for this record and not committed,
because sign-off's hold report names the worst path into each register,
which for these registers is their own enable loop and not the pad.

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup, slow (ns)
     - hold from the pad, fast (ns)
     - sum (ns)
   * - ``sd_dq`` to ``fall_beat``, 16 registers
     - -5.41 to -5.02
     - +4.83
     - about -0.6
   * - PCI inputs to their pad registers
     - -2.66 to -2.52
     - +1.52 to +1.59
     - about -1.0
   * - ``pci_par`` to the PERR# registers
     - -3.18 and -3.06
     - +1.65 and +1.71
     - about -1.4

Moving a capture edge, or delaying a capture clock by the same amount at
both corners, takes from one column what it gives to the other, so the sum
is the room that any such choice has. Every sum is negative.

Cause
-----

The constraints put the specification's board driver, ``sg13g2_buf_8``,
ahead of every input into the 10 pF board load. At the slow corner it
takes 5.0 ns and gives the pad a transition of several nanoseconds, beyond
the pad's tables (3.5 ns), and the pad's falling delay grows with that
transition, to 5.4 ns. The pad's rising delay does not, and is 0.04 ns at
the fast corner. Setup is set by a falling input at the slow corner and
hold by a rising one at the fast corner:

.. code-block:: text

   slow, setup: 8.000 input delay, 5.841 sd_dq[1] (inout), 6.251 gen_sd_dq[1].u_pad/p2c
   fast, hold:  4.500 input delay, 2.159 sd_dq[11] (inout), 0.041 gen_sd_dq[11].u_pad/p2c

(The slow line is from the layout flow's own extraction, whose pad nets
carry 1.6 pF more than sign-off's; sign-off's pad delay is 5.4 ns.)

What was considered
-------------------

- Another capture edge. The falling edge at 18.75 ns misses setup by
  5.4 ns, and every later edge that meets setup misses hold, since the
  sum is negative.
- A capture clock delayed by cells. Cells slow down by about 2.2 times
  from the fast to the slow corner, so a delay of D at the slow corner
  adds about 0.55 D to the sum. For the SDRAM read window, capturing on
  the rising edge at 22.5 ns would need 1.66 to 2.37 ns of delay at the
  slow corner. That puts those registers 3.8 ns or more from the pad and
  2 ns or more away from the other sinks, against the specification's
  3.5 ns of insertion delay and 0.6 ns of skew.
- A capture clock taken back from the ``sd_clk`` pad. It would follow the
  output pad, but by estimate the data lands in that clock's domain
  between about 20 and 28 ns after the launching core edge over the
  corners, and the core could take it at 30 ns at the earliest, one cycle
  later than today. The
  refill of the specification already takes its full 14 cycles.
- For the PCI inputs, clocks delayed by 2.7 to 3.3 ns at the slow corner
  on the input registers alone would meet both corners, since the PCI
  clock has no insertion limit, but the decisions that PCI
  requires from FRAME#, IRDY#, TRDY# and STOP# at the pads (design review
  3.1 to 3.3) go through logic into output registers, which the same
  delay would take from the outputs' 11 ns. Those paths miss setup at the
  slow corner by up to about 4 ns and meet it at the typical corner.

The items stay in ``signoff/pending`` under the slow corner's setup
check, with this cause. At the typical corner every pad path meets setup.

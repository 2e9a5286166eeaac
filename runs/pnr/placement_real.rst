Placement of the real netlist
=============================

These runs took the first synthesized netlists that hold the whole core
through floorplan, scan, spares, global placement, stitching and detailed
placement with eight threads. Runs a to h used a synthesis snapshot of the
complete design file list (44,859 cells, 9,028 registers, ten SRAMs, 100
pads), and the last run, i, the netlist that ``make synth`` then wrote to
``build/synth/zillah_chip.v`` (42,358 cells, 8,641 registers). Slack is at
the slow corner with ideal clocks, 5% derates and 0.2 ns setup uncertainty,
read per mode with the mode's own constraints by ``make pnr-slack``.
Congestion is the global route at the end of the placement stage.

The netlist has about 65% more registers than the plan's estimate (8,641
against about 5,300), so the utilization is 41.2% rather than 35%, still
under the 53% target.

What changed
------------

========  =================================================================
Run       Change from the run before
========  =================================================================
a         flow as handed over, spare inputs all tied
b         pad registers held in front of their pads, setup repair at
          placement, cache channels widened to 150 um
c         cache channels back to 120 um
d         Metal2 and Metal3 eased inside the pin channels (region
          adjustments, which cut capacity instead, so reverted)
e         soft blockages reach 80 um into the channel mouths
f         D-cache channel 160 um, banks 40 um lower, Metal2 0.5 and
          Metal3 0.3
g         west band beside the cache column kept free of logic, placement
          density 0.45
h         banks a further 70 um lower (row y 330), Metal2 0.45
i         netlist of ``make synth``, pad registers held without a
          legalization that had moved some of them
========  =================================================================

=====  ===========  ===========  =========  ===========  ==========  =======
Run    func inside  func ports   overflow   overflowed   cell area   cells
       (ns)         (ns)         (tracks)   gcells       (um2)
=====  ===========  ===========  =========  ===========  ==========  =======
a      -1.311       -4.525       1,683      665          964,377     55,421
b      -1.356       -5.406       7,904      2,780        1,000,825   58,428
c      +0.264       -5.331       4,681      1,311        974,959     55,474
d      +0.264       -5.331       5,820      1,546        974,959     55,474
e      -0.171       -5.347       3,050      953          972,344     55,838
f      -0.646       -5.340       2,570      921          1,001,814   56,915
g      -0.167       -5.319       1,367      639          995,369     57,299
h      +0.164       -5.330       208        136          998,590     57,646
i      -0.039       -4.956       269        181          936,796     53,444
=====  ===========  ===========  =========  ===========  ==========  =======

"Inside" is the worst path between registers and SRAMs. "Ports" is the worst
path that starts or ends at a pad, and it does not move with the layout (see
below). Cells count every placed instance but the pads.

Congestion
----------

Run a overflowed at the east end of the D-cache channel, 109% full:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:20 usage:29 congestion:9
     bbox = (1224.0000, 1346.4000) - (1231.2000, 1353.6000) on Layer -

The cache column is a wall from x 100 to 884 um and y 880 to 1896 um, and
Metal2 and Metal4 are blocked over it, so every wire between an SRAM and the
logic east of it leaves its channel eastwards on Metal3 and Metal5. A count
of the nets with a pin inside the D-cache channel and one east of the
column gave 298 for that channel, 203 for the tag channel and 140 for the
I-cache one. The D-cache channel was widened to 160 um, the others kept at
120 um, and the soft blockages were carried 80 um into the channels so that
their ends hold wires rather than cells.

Widening every cache channel by 30 um (run b) pushed the bottom of the
column down next to the upper banks, and the corner between them overflowed
at 147%, the same corner that the trial floorplan had to open. Lowering the
banks (run f, then h) opened it again: the gap from the top of the upper
banks to the bottom of the cache column went from 51 um to 119 um. Once the
channels were wider, the west band beside the column filled with I-cache
logic whose wires had to turn north there, and a soft blockage over the
band (run g) moved it out. The placement density of 0.45 spreads the logic
over the surplus core, which decap fills anyway.

In run i, 181 gcells still overflow by 269 tracks, spread thinly (110% at
the worst, no area of the die above 100% on average). Timing repair after
the clock tree adds cells, so the global route stage must bring this to
zero.

Pad registers
-------------

Left to the placer, the pad registers went to the middle of the die with
their logic (the placed picture of run a has empty pad bands). They are now
found by tracing each signal pad's pins through up to three cells, put on
the row grid in the band in front of the pad and held there during global
placement (176 registers). A register that drives a pad directly is given
to that pad before any deeper search runs. In runs b to h a legalization
of the whole unplaced core before global placement pushed some of the held
registers away, ``sd_clk_toggle`` 575 um from its pad among them. Run i
holds them without it, and the toggle register stands at (2321.8, 1833.3)
um in front of the ``sd_clk`` pad (pad centre at y 1837). The SDRAM outputs
went from -0.478 ns (run a) to +0.358 ns at the worst (``sd_dq[15]``).

Worst paths by mode, run i
--------------------------

=======  =======  ======  ========================================  ==========================
Mode     Slack    Levels  Path                                      Crosses
         (ns)
=======  =======  ======  ========================================  ==========================
func     -0.039   20      ``u_bufmgr/cur_mask[26]`` to              posted-line byte merge
                          ``u_bufmgr/g_pending[7].entry[26]``
func     +0.358   1       ``u_sdram_io/sd_dq_out[15]`` to           pad, 10 pF
                          ``sd_dq[15]``
func     -0.516   2       ``sd_dq[13]`` to ``fall_beat[13]``        board driver, input pad
func     -4.956   8       ``pci_par`` to ``u_pci_io/perr_oe_q``     board driver, input pad,
                                                                    parity
func     -17.46   2       ``u_mbist/done`` to ``pci_gnt_n[0]``      test multiplexer, pad
shift    -1.181   1       ``pci_ad[0]`` to ``fall_beat[0]/SCD``     board driver, input pad,
                                                                    half period
shift    -8.250   3       ``u_pci_io/gnt_n_q[0]`` to                crossing bound, pad
                          ``pci_gnt_n[0]``
capture  -2.209   4       ``u_sdram_io/sd_a[2]`` to ``pci_ad[13]``  scan output pad
capture  -1.892   1       ``sd_dq_out[15]`` to ``sd_dq[15]``        pad, 10 pF
=======  =======  ======  ========================================  ==========================

Shift and capture have no path inside the chip worse than func's (+4.98 ns
and -0.039 ns). The constraint check (``scripts/check_constraints.tcl``)
passes on this placement with no unmatched name and no unconstrained
endpoint, the floorplan and scan check passes, and ``check_spares.py``
passes (3.82% spares, farthest cell 146.8 um, no untied input).

Inside the chip every mode meets the -0.375 ns goal at placement. Every path
that misses it starts or ends at a pad, and its time is spent in the pads:

- Each inout port gets the driving cell ``sg13g2_buf_8`` and the 10 pF
  board load of the constraints, so the driver alone takes 5.04 ns and the
  input pad another 5.4 ns on the slow edge that results. ``pci_par`` to
  ``perr_oe_q`` then misses the 7 ns setup budget by 5.0 ns with under
  0.5 ns of logic, and every PCI input register misses by 4.4 to 5.0 ns
  although it is held beside its pad. ``sd_dq`` misses the falling-edge
  capture by 0.5 ns with ideal clocks. With the tree built, the forwarded
  clock's own pad (about 5.5 ns into 10 pF) moves the SDRAM read window
  later still.
- In func, ``pci_gnt_n[1:0]`` come from ``mbist`` through the test
  multiplexer, which case analysis of ``test_mode`` does not block, and the
  crossing bound of 7.5 ns then meets the 19 ns PCI output delay
  (-17.5 ns). In shift the same bound catches ``gnt_n_q`` (-8.3 ns).
- In capture, the scan outputs and the BIST done and fail pins are timed
  at the functional 7.5 ns with a quarter of the period outside, against
  about 5.5 ns of output pad.
- In shift, the first register of chain 0 is a falling-edge capture
  register, so ``pci_ad[0]`` has half the 40 ns period, less the 10 ns
  tester delay, for 10.5 ns of board driver and pad.

None of these is closed by placement. They are constraint and interface
questions, reported to the constraints engineer and the integrator with the
figures above.

Not done
--------

Hold is not judged here (ideal clocks). Sign-off's early check was not run
on these placements. The overflow of run i is not zero.

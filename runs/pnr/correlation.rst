Parasitics correlation with sign-off on the 1.0 chip
====================================================

The flow times its routed chip on its own extraction. Sign-off then reads
0.45 ns less slack on the data cache's snoop paths (+0.040 ns between
registers at release 1.0). This record compares both extractions on the
routed 1.0 layout. It also gives the cause and the new wire values in
``flow/parasitics.tcl``, with the slack of the worst 200 setup ends before
and after the change.

Every figure below comes from one run of ``make correlation-estimates``
(``flow/correlation.mk``) on the 1.0 build, listed under Commands. Each
session loads the routed DEF at the slow corner alone, with the
functional constraints of commit f972975 and propagated clocks.
Every session also reads the Liberty views that sign-off reads, so the two
extractions are the only difference. In the session on sign-off's own
SPEF file, the worst 200 ends agree with sign-off's report to 0.015 ns.

Cause
-----

The flow extracts with the same rules file as sign-off, and its wire
resistance agrees to 1%. Two settings differ:

* The platform's ``setRC.tcl`` gives every via from Via1 to Via4
  0.002 kohm. That command also writes the database's cut resistance, and
  extraction reads it from there, so every signal via was extracted at
  2 ohm where the kit's LEF and sign-off give 20. The nets longer than
  100 um carry 181,000 vias, one for every 20 um of wire. Summed over all nets,
  the flow's resistance was 0.27 times sign-off's.
* Sign-off extracts at nominal and writes its slow SPEF with a
  capacitance unit of 1.12 pF, and its fast one with 0.88 pF. The flow
  timed both corners on its nominal file, so its total capacitance at the
  slow corner was 0.92 times sign-off's.

A weak gate driving a long wire with many vias is hit hardest by both.
On the worst end (``cb_line[13]``) two such nets, driven by an a22oi_1
and an a21oi_1, carry 0.140 pF and 0.052 pF, and the flow read the path
0.546 ns faster than sign-off.

Net by net (``nets_before.txt`` and ``nets_after.txt``), over the 12,119
nets longer than 100 um, fitted by layer:

.. list-table::
   :header-rows: 1

   * - layer
     - sign-off slow (pF/um)
     - flow before
     - flow after
     - sign-off (ohm/um or ohm a cut)
     - flow before
     - flow after
   * - Metal2
     - 1.88e-4
     - 0.953
     - 1.068
     - 0.435
     - 1.008
     - 1.007
   * - Metal3
     - 1.94e-4
     - 0.890
     - 0.997
     - 0.443
     - 0.992
     - 0.993
   * - Metal4
     - 1.48e-4
     - 0.862
     - 0.966
     - 0.434
     - 1.013
     - 1.013
   * - Metal5
     - 1.69e-4
     - 0.900
     - 1.008
     - 0.441
     - 0.996
     - 0.996
   * - Via1 to Via4
     -
     -
     -
     - 20.0 to 20.1
     - 1.96 to 2.00
     - 19.95 to 19.99

The flow columns are ratios to sign-off, except for the vias. After the
change, the total capacitance of nets over 200 um is within 0.1% of
sign-off's and that of all nets is 2.6% above it. The surplus sits on
short nets (median ratio 1.07), since the router's extraction finds more
capacitance near pins. It splits capacitance into coupling and ground
differently (coupling 1.76 times sign-off's), which does not matter while
couplings are timed as grounded.

The estimates were off too. Over those nets, sign-off reads 1.45 ohm/um
and 1.73e-4 pF/um on whole signal nets with their vias (0.05 vias/um),
and 1.94 ohm/um and 1.20e-4 pF/um on clock nets. ``setRC.tcl`` gave 2.07
and 2.49 ohm/um by wire kind, and by layer 2.5 ohm/um on Metal2, 5.8
times the rules' 0.44 ohm/um. It gave Metal5 0.86e-4 pF/um against
sign-off's 1.69e-4 at the slow corner.

Fix
---

``flow/parasitics.tcl`` replaces the platform's ``setRC.tcl`` in
``set_timing_parasitics``. It sets the kit's via resistance (20 ohm on
Via1 to Via4, 4 on TopVia1, 2.2 on TopVia2), so extraction reads it too.
Layer values are the rules' resistance and the nominal capacitance fitted
to sign-off's typical extraction. The wire values are sign-off's figures
per um of routed wire, vias included. Capacitance is scaled by corner as
sign-off scales it: 1.12 slow, 0.88 fast. ``flow/final.tcl`` now
extracts at nominal into ``zillah_chip.spef`` and writes a copy for each
corner into ``parasitics/`` (``slow_1p08V_125C.spef`` and so on, sign-off's
names) with the capacitance unit scaled. It then reads the slow and the
fast copy at their own corners.

Results
-------

Worst 200 setup ends by sign-off's extraction, scan lockup latch left
out. Difference is the flow's slack less sign-off's.

.. list-table::
   :header-rows: 1

   * - parasitics
     - worst (ns)
     - mean difference (ns)
     - largest difference (ns)
     - ends beyond 0.1 ns
   * - sign-off's extraction
     - +0.039
     -
     -
     -
   * - flow's own extraction, 1.0
     - +0.526
     - +0.224
     - +0.546
     - 107
   * - flow's extraction, new settings
     - +0.070
     - -0.019
     - -0.103
     - 1
   * - placement estimate, 1.0 values
     - +0.618
     - +0.617
     - +2.277
     - 173
   * - placement estimate, new values
     - +0.664
     - +0.614
     - +2.283
     - 170
   * - global-route estimate, 1.0 values
     - +0.533
     - +0.308
     - +1.250
     - 139
   * - global-route estimate, new values
     - -0.169
     - -0.090
     - -0.780
     - 98

The new extraction misses the aim on one end. ``e_rs2_value[0]`` (from
the instruction cache's tags) reads 0.103 ns less than sign-off, on the
safe side. The worst end still reads 0.030 ns more than sign-off. The
full table, with sign-off's own report beside it, is
``runs/pnr/correlation.csv``. It is ``after.csv`` of this run, written by
``scripts/correlate_parasitics.py``.

.. list-table:: Ten worst ends, slack in ns
   :header-rows: 1

   * - end
     - sign-off
     - flow, 1.0
     - flow, new
   * - u_core.u_dcache.cb_line[13]$_DFFE_PP_/D
     - 0.039
     - 0.586
     - 0.070
   * - u_core.u_dcache.pb_valid$_DFFE_PN0P_/D
     - 0.275
     - 0.643
     - 0.248
   * - u_core.u_dcache.copy_read_count[0]$_DFFE_PN0P_/D
     - 0.283
     - 0.666
     - 0.254
   * - u_core.u_dcache.staged[3]$_DFFE_PN0P_/D
     - 0.331
     - 0.713
     - 0.307
   * - u_core.u_dcache.staged[1]$_DFFE_PN0P_/D
     - 0.334
     - 0.716
     - 0.311
   * - u_core.u_dcache.write_count[2]$_DFFE_PN0P_/D
     - 0.336
     - 0.722
     - 0.315
   * - u_core.u_dcache.staged[0]$_DFFE_PN0P_/D
     - 0.341
     - 0.725
     - 0.321
   * - u_core.u_dcache.staged[2]$_DFFE_PN0P_/D
     - 0.345
     - 0.728
     - 0.325
   * - u_core.u_dcache.copy_from_snoop$_DFFE_PN0P_/D
     - 0.359
     - 0.727
     - 0.334
   * - u_core.u_dcache.write_count[0]$_DFFE_PN0P_/D
     - 0.387
     - 0.753
     - 0.362

The estimates were timed on the same routed chip. The global-route
estimate comes from a new global route after its wires were dropped. The
placement estimate stays 0.6 ns optimistic whatever the values. It
follows short trees where the routes detour around the SRAMs. On
``cb_line[13]`` the two nets above estimate at 0.037 pF and 0.034 pF
against 0.140 pF and 0.052 pF routed. The global-route estimate moves
from 0.31 ns optimistic to 0.09 ns pessimistic on average, and it still
spreads widely end by end, because its routes are not the router's final
ones.

Note that the flow reads its own Liberty views, not sign-off's. Timed
with those views and the new extraction, the worst 200 ends read a mean
0.130 ns less slack than sign-off's report (largest 0.329 ns, 112 ends
beyond 0.1 ns). Sign-off's own SPEF file, timed in two further sessions
with each set of views, reads a mean 0.107 ns less with the flow's. The
kit's cell library (revision 0.1.4) is slower than the platform's copy
(0.1.3) that sign-off reads.
In the 1.0 flow this pessimism hid part of the parasitics error.
``flow/setup.tcl`` now reads the views that sign-off reads: the
platform's copy of a cell or SRAM view where it has one, else the kit's.

Commands
--------

The constraints of the 1.0 commit were copied out with
``git show f972975:constraints/zillah_chip.func.sdc`` (and
``zillah_chip.common.sdc``) into ``CONSTRAINTS_1_0``, since those of the
work tree have changed since. The release build is in ``REL1``.

.. code-block:: sh

   make -f Makefile -f flow/correlation.mk correlation-estimates BUILD=$REL1 \
     CORR_BUILD=$OUT CORR_SDC=$CONSTRAINTS_1_0/zillah_chip.func.sdc PNR_THREADS=2

The 1.0 estimates were timed by the same script with ``CORR_PLATFORM_RC=1``
and ``CORR_ESTIMATE`` set, and the flow's views with ``CORR_LIBS`` empty.

Not checked
-----------

* Hold and the fast corner were not correlated. The fast copy's 0.88 is
  sign-off's factor, and was not timed against sign-off's fast reports.
* The ECO stage (``flow/eco.tcl``), the corner reports and the slack
  reports by mode now read the corner copies as ``flow/final.tcl`` does.
  That change came after these runs and is judged by the 2.0 layouts.
* No 1.0 layout was rebuilt with the new values, which change the flow
  of 2.0 only.
* The router's extraction at its other settings, and ``-lef_res``, were
  not tried. The surplus capacitance on short nets was not traced further.
* The global-route estimate of the 1.0 global-route database
  (``10_groute.def``) was not run, because its netlist differs from the
  routed chip that sign-off timed.

PERR# ECO on the 1.0 chip
=========================

The ECO of release 1.1 (``eco/perr/eco.tcl``) was tried five times on
the 1.0 routed database of the release run, each time with the patched
synthesis as reference, before the script was fixed. The trials ran on
the working tree over ``debf8fc``, with seven router threads. Each took
under half a minute from reading the database to writing the extracted
chip, because the router lays only the touched nets again.

Hold on the PERR# hop
---------------------

The PERR# pad stands on the north edge at (485, 2370) um, and the PCI
master's registers and the event toggle at about (560 to 890, 780) um, so
the pad's input pin drives about 1.6 mm of wire, within its 0.51 pF load
limit at the slow corner. With the pad driving the hop and the first gate
beside the master, the router's extraction gave:

.. code-block:: text

   eco: slow setup, PERR# to the event toggle: slack 3.650 ns
   eco: fast hold, PERR# to the event toggle: slack -0.082 ns

At the fast corner the event toggle's clock arrives about 0.75 ns after
the clock pad, later than PERR# through its pad, the hop and four gates. A
metal-only change
cannot add delay cells, so the second trial put six spare inverters on
the PERR# route before the window gate, one from each spare group along
the route. That gave far more than the 0.04 ns a stage that the gate alone
would take, because each inverter drives the wire to the next group:

.. code-block:: text

   eco: slow setup, PERR# to the event toggle: slack 1.532 ns
   eco: fast hold, PERR# to the event toggle: slack 0.560 ns

Four inverters balance the two corners:

.. list-table::
   :header-rows: 1

   * - trial
     - inverters
     - setup, slow (ns)
     - hold, fast (ns)
     - spare cells used
   * - ``eco_perr_a``
     - 0
     - +3.650
     - -0.082
     - 12
   * - ``eco_perr_b``
     - 6
     - +1.532
     - +0.560
     - 18
   * - ``eco_perr_c``, ``eco_perr_d``
     - 4
     - +2.216
     - +0.370
     - 16
   * - ``eco_perr_e``
     - 4
     - +2.441
     - +0.310
     - 14

These figures come from the ECO script's own session, with both corners
loaded and the router's extraction. ``scripts/report_pad_windows.tcl``,
one corner a session, read +2.277 ns and +0.464 ns on the router's
extraction of ``eco_perr_d``. On sign-off's extraction of ``eco_perr_e``
(``signoff run --only`` of every layout and timing check) it read
+2.240 ns and +0.347 ns (``runs/pnr/pad_windows.rst``).

A diode from the global route
-----------------------------

In ``eco_perr_c`` the global route found one antenna violation on the new
routes and mended it by itself with a diode, which sign-off's frozen check
then failed as a change of the base layers:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 171 s
           fail base_layers: 5 changes: FILLER_275_679 (sg13g2_decap_8 gone from 671.04 1387.26 MX),
           ANTENNA_20 (sg13g2_antennanp new at 672.48 1387.26 MX), FILLER_ANT_1 (sg13g2_fill_2 new at 671.04 1387.26 MX), ...

The diode stood beside the fourth inverter, at the end of the long hop
from the pad. The script now bars the diode cell before the global route
and asks the detailed route to cure antennas with metal bridges alone. In
``eco_perr_d`` the global route put two jumpers on that net and the check
of the routed wires found no violation:

.. code-block:: text

   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0302] Inserted 2 jumpers for 1 nets.
   [INFO ANT-0002] Found 0 net violations.

Sign-off's frozen check then passed with no cell added, removed, resized
or moved, and 61 nets rerouted (``signoff run --only frozen,equiv,rtl``,
which also passed equivalence with the patched synthesis and with the
patched RTL).

Fanout of the master's state
----------------------------

The first three trials decoded the turnaround state (``state_q`` 3'b011)
from spare gates on the three state registers. Sign-off's electrical
check of ``eco_perr_d`` then failed in every mode and corner:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core.u_pci_master.state_q[1]$_DFFE_PN0P_/Q 9 (at most 8)

``state_q[1]`` already drove eight pins in 1.0. The 1.0 netlist decodes the
turnaround, inverted, for the master's IRDY# drive (a NAND2B of
``state_q[1]`` and of a NAND2 of ``state_q[0]`` and the inverted
``state_q[2]``, whose output drives three pins). ``eco_perr_e`` finds that
decode by its structure and takes the window from it, which also saves a
NAND2 and a NOR2. PERR# then enters a multiplexer wired as an OR gate with
the inverted clean write, and a NOR2 with the inverted turnaround gives
the window. The electrical check passed 28 of 28 items, and the slack
check 51 of 51.

Activ and GatPoly fill
----------------------

The first per-layer comparison of the 1.1 GDS with 1.0's
(``scripts/gds_xor.py``) failed on the fill under Metal1:

.. code-block:: text

   gds_xor: masks that differ: Activ GatPoly Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   FAIL: Activ.filler (1/22) differs, for example at 462.225 1479.225 um
   FAIL: GatPoly.filler (5/22) differs, for example at 563.395 1185.065 um

The fill script keeps Activ and GatPoly fill 1.5 um from the outline of
every instance in the top cell, and the merged GDS holds each routed via
as an instance of a via cell. Rerouted nets therefore moved the keep-out,
and the fill came out with 20,153 Activ tiles against 1.0's 20,158. The
1.1 GDS now takes the Activ and GatPoly fill of the 1.0 GDS as it stands
(``flow/fill.py --base-fill``), and only the metal fill is made again.
Under the new wires that fill keeps its 1.0 place, which the kit's fill
rules allow, since Activ and GatPoly fill have no rule against metal.

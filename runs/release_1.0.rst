Release 1.0
===========

Release 1.0 of Zillah-HBMC is the routed, streamed and signed-off chip of
commit ``f972975a885606abf0d6d6bcb8fe607c3365a0e5`` (``f972975``). Every
figure below comes from the run named with it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it did
     - result
   * - release run, 2026-12-21
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``f972975``, on seven router threads and eight sign-off jobs: synthesis, layout to the merged GDS, the sign-off command on every check, mode and corner, the project's own checks (``make checks``) and the hand-off (``make handoff``)
     - SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels and record not applicable); checks: 0 failed; handoff: 0 failed; 99 minutes
   * - release bars, 2026-12-21
     - ``signoff run signoff/zillah_chip.toml --release -j 8 --out build/signoff_release`` in the same clone, on the layout of the release run
     - SIGNOFF PASS, 31 checks passed (frozen, rebuilt and levels not applicable); record: 25 of 25 figures within 2% of ``runs/signoff.csv``; 91 minutes
   * - unit benches
     - ``make unit`` in the same clone after the release run
     - 13 of 13 benches passed
   * - pad windows
     - ``scripts/report_pad_windows.tcl`` on the routed DEF with sign-off's parasitics, one corner a session, functional and capture modes
     - every window met (``runs/pnr/pad_windows.rst``)

``runs/signoff.rst`` holds excerpts of the release run's report, and
``runs/signoff.csv`` the 23 figures that it recorded.

Inputs and layout
-----------------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - synthesized netlist (``build/synth/zillah_chip.v``)
     - ``892f795f157c5e584dd86f21910a2708bcd07bdf63b1a9f402e28d7e6124cc1d``
   * - routed DEF that sign-off judged (``build/pnr/zillah_chip.def``, the ECO stage's output)
     - ``0f7576d6e120c6cad6f622d75686315d52c7a66ea18c2becc151f0870f56927c``

The layout pictures drawn from this run's DEF (``doc/layout_placed.png``,
``doc/layout_routed.png``) are byte for byte those drawn from the build of
``2e9d885``, which had the same layout inputs. No other file of the two
builds was compared.

Hand-off items
--------------

``make handoff`` wrote 102 files of 14 items to ``build/handoff/`` and
listed each with its SHA-256 and the command that made it in
``build/handoff/MANIFEST.csv``, whose own SHA-256 is
``4a0cdc866f208628bb6793d9ff2307b6ca4efd4bd823ac42b21708f6f4b1b795``.
The 72 timing reports and 10 IR reports are listed there; the other items
are:

.. list-table::
   :header-rows: 1

   * - path under ``build/handoff/``
     - SHA-256
   * - ``zillah_chip.gds``
     - ``421ea2233374b48e5fc2f6eec2276cb710c602a86875d4526d2c9f6f5b2e0dcc``
   * - ``zillah_chip.v``
     - ``d614d332e7f37b8025ee8d811c4c2429f0b5c91ffecc27d6927427b43f68f49a``
   * - ``zillah_chip.pads.csv``
     - ``529b2a104a1734e7f692ab733506f91fdcac87b9fb04db2ac679f7d1bb2485bd``
   * - ``zillah_chip.spares.csv``
     - ``5dd1c839fd59dedb9e56f04483cbed9d3519dc8d8bc74d6f9aafbfd24155aa82``
   * - ``zillah_chip.spares.png``
     - ``269dd32cfc30f8420faab89cf3a59c53dbe7500f0ba05440c9674e771e5e10cf``
   * - ``views/zillah_chip.lef``
     - ``711e950fcf528c11514dde8be1dfba1ddfcc65709047faaab50b915f830d24fd``
   * - ``views/zillah_chip_slow.lib``
     - ``881e2ad8c32d01ddd25ec371e5c76ef81ea60c0259d5341ffec688e879ec081b``
   * - ``views/zillah_chip_typ.lib``
     - ``fd211ae1a394fdd0d5bbf3658340cc312431696b813663c57fb1daa2510832e1``
   * - ``views/zillah_chip_fast.lib``
     - ``1155a5feb1860d7280ba90e962007fc4b0205df7cb3adcc493ddeede3bc096f9``
   * - ``views/slow.log``, ``typ.log``, ``fast.log``
     - ``11bd93bcfb92682aad46b0d5c937e4217b02ac4e9704afa9acf85e79ae698baa``, ``a232db6f42ea46017e577a7b32c674df134b0b1c3304a43f7754dd94970ab432``, ``f19651a5f8786648953a85c2e93ab37077d890dbb2938da8ed153f2440273b7b``
   * - ``spef/zillah_chip.slow.spef``
     - ``427b1e6c4d8df27827e6e73b3200439b21be14a5c0f8dd6ab9826da1e3ab5630``
   * - ``spef/zillah_chip.typ.spef``
     - ``d8079b0c8c11d9c2813873de88981a2ca58517154a075e371e60a324e7a19997``
   * - ``spef/zillah_chip.fast.spef``
     - ``ca4e7dbc3ae72143cd7f3f7cc70952e6996491d52ff196c4f91172f4b2b761ec``
   * - ``sdc/zillah_chip.func.sdc``
     - ``61167dc534bc08626ec9e8c99b41c689caae8e224b51a4c202e43929304cd01d``
   * - ``sdc/zillah_chip.shift.sdc``
     - ``6f3c27e3f96e87d26e5d53631890dc9d66580459678ef135321bdb5442a03f17``
   * - ``sdc/zillah_chip.capture.sdc``
     - ``fbb9f928c999eef0fe82b1b579021c62a1c364bbd35c036a6a3defbe0d0fb56c``
   * - ``sdc/zillah_chip.common.sdc``
     - ``5ab624c404a48c76716fa7e40f4772ff889de86edfd28adc4f14e921d4973f56``
   * - ``report.json``
     - ``9f834ab5a62eb1966947ceeac34467f6aee88d39dbbecd31b727e5098020c2ea``

Each item was read back by the hand-off's own checks in that run: the GDS
is the one that sign-off judged, the netlist the one that equivalence
proved, the pad table agrees with the DEF and the abstract, each SPEF
annotates every loaded net of the netlist but the 147 port nets that
special wiring joins to their bond pads, each mode's constraints
load without a warning, and each timing view times eight PCI port paths
within 0.05 ns of flat timing (worst 0.023 ns at slow, 0.012 ns at typ,
0.009 ns at fast).

The report, the timing reports and the view logs name the run's folders
and times, so a rebuild gives them other checksums. Whether a rebuild
gives the GDS, netlist, views and SPEF to the byte was not tried for
these files.

What was run
------------

- Every check of the sign-off command for a block: lock (against the
  locked files), design, size, structure, bench (12 runs), crossings,
  equivalence with the synthesized netlist and the RTL, placement,
  coverage, antenna, parasitics, electrical, slack and clocks in the
  three modes at three corners, corners, grid, constrained, exceptions,
  SDC, power on the workload, IR, macros, gate-level runs on both
  netlists from four starts, mutants, DRC with density, LVS, routing,
  goals and the four planted faults of the buffer manager.
- The own checks: clock insertion and skew over both edges, IR at 1.25
  times the workload power, spare cells, decap, scan shift through the
  eight chains of the routed netlist, the four-state check after reset
  and the layered antenna check on the merged GDS.
- The hand-off and its read-back of every item.

What was not run
----------------

- The kit's extra DRC rules (``[decks] extra_rules = false``, which
  sign-off's configuration sets for a design of this size).
- The buffer manager in the mutant draw: it stays under
  ``[[mutants.keep]]`` with a reason that starts with "tool:", and its
  four planted faults stand in (``runs/verify/mutants.rst``,
  ``runs/verify/bufmgr_faults.rst``).
- The chip bench's ``random`` run with seed 2, which ``make bench`` runs
  and sign-off's list of 12 runs leaves out.
- Capture in the scan simulation, which shifts without delays.
- Any analysis of the order of VDD and IOVDD at power-up, and glitch
  power.
- ``make lint``, which fails on warnings in the RTL and the kit's models
  (``tools/README.rst``).
- CI (``.ci/run``) on ``f972975`` itself; it ran on the commit that
  records this release (``runs/signoff.rst``).

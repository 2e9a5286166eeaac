Release 1.1
===========

Release 1.1 of Zillah-HBMC is the metal-only stepping of release 1.0 made
by ``make signoff-eco`` at commit
``2a2903bbcd2fea3050987532e54660e9810b00e5`` (``2a2903b``). It records
PERR# from the target of the bridge's own writes in STATUS.PARITY_ERROR
and reads ID as 0x5A48_0002 (``eco/perr/README.rst``). Every figure below
comes from the runs named with it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it did
     - result
   * - release run of 1.1, 2026-12-21
     - ``make signoff-eco SIGNOFF_FLAGS=--record`` in a fresh clone of ``2a2903b``, on seven router threads and eight sign-off jobs: the 1.0 chip from the unchanged files, held to the checksums of ``runs/release_1.0.rst``; the patched copy and its synthesis; the ECO on the 1.0 routed database; the GDS with 1.0's Activ and GatPoly fill; the per-layer comparison with 1.0's GDS; the sign-off command on ``signoff/zillah_chip_perr.toml``; the comparison's bad inputs and the bus checker's PERR# cases; the own checks and the hand-off
     - SIGNOFF PASS, 31 checks passed (rebuilt, levels and record not applicable); checks: 0 failed; handoff: 0 failed; 130 minutes
   * - release bars of 1.1, 2026-12-21
     - ``signoff run signoff/zillah_chip_perr.toml --release -j 8 --out build/signoff_release_perr`` in the same clone, on the layout of the release run
     - SIGNOFF PASS, 32 checks passed (rebuilt and levels not applicable); record: 25 of 25 figures within 2% of ``runs/signoff.csv``; 97 minutes
   * - pad windows
     - ``scripts/report_pad_windows.tcl`` on the 1.1 DEF with sign-off's parasitics of the release run, one corner a session, functional and capture modes
     - every window met (``runs/pnr/pad_windows.rst``)
   * - 1.0 GDS of the same clone against the 1.0 release
     - ``scripts/gds_xor.py`` on the 1.0 GDS that ``eco-perr-base`` rebuilt and the GDS of the 1.0 release run
     - no layer differs

``make signoff`` (the 1.0 run) was not run on ``2a2903b``. In the release
run of 1.1, its first step rebuilt the 1.0 synthesized netlist and routed
DEF from the unchanged files with the same SHA-256 as the 1.0 record, and
the 1.0 GDS of that rebuild is the same as 1.0's on every layer, but the
1.0 sign-off itself was not repeated.

Inputs and layout
-----------------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - synthesized netlist of the patched RTL (``build/eco_perr/synth/zillah_chip.v``)
     - ``f72f63463e9b20084792d00240c41edf602a537ef9a29ed5ba689d2762ae92ba``
   * - routed DEF of the ECO that sign-off judged (``build/eco_perr/pnr/zillah_chip.def``)
     - ``1da9913b8054a2ef468a5699d8231dcc69b17d100b4f9afd70cd4dd8e2d832a6``

These two checksums were read after the release from the build folder
that the release run kept, identified by the SHA-256 of its
``eco_perr/handoff/MANIFEST.csv`` that Hand-off items gives.

Frozen figures
--------------

Sign-off's frozen check compared the 1.1 DEF with the 1.0 routed DEF
(``build/pnr/zillah_chip.def``), keeping base layers, placement, pins, pin
order and outline, with no exception:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 466 s
   goals: cells_added 0 (at most 0), cells_removed 0 (at most 0),
          cells_moved 0 (at most 0), cells_resized 0 (at most 0)
   note: nets_rerouted = 53, with no bound

The ECO touched 40 nets, 14 of them new, and took the wires off the 25
that had wires. Sign-off counted 53 nets of 1.0 with other wiring, so the
router also moved wires of nets that the ECO did not touch, on Metal1 to
Metal5. Equivalence proved the
1.1 netlist equal to the synthesis of the patched RTL, and the rtl check
to the patched RTL (``equiv`` 6 of 6, ``rtl`` 6 of 6 items).

Spare cells used
----------------

.. list-table::
   :header-rows: 1

   * - cell
     - place (um)
     - function
   * - ``spare_276_nor2_1_2``
     - (638.4, 790.0)
     - no retry and no abort
   * - ``spare_029_mux2_1_4``
     - (866.4, 722.0)
     - write, request kind bit 0
   * - ``spare_277_nand2_1_0``
     - (784.3, 790.0)
     - clean write
   * - ``spare_079_inv_1_3``
     - (565.0, 1323.0)
     - PERR# hold delay, stage 4
   * - ``spare_066_inv_1_3``
     - (565.0, 1171.8)
     - PERR# hold delay, stage 3
   * - ``spare_285_inv_1_3``
     - (640.3, 1092.4)
     - PERR# hold delay, stage 2
   * - ``spare_281_inv_1_3``
     - (640.3, 941.2)
     - PERR# hold delay, stage 1
   * - ``spare_276_mux2_1_4``
     - (641.8, 790.0)
     - no PERR# or no clean write
   * - ``spare_040_nor2_1_2``
     - (563.0, 873.2)
     - PERR# in the turnaround
   * - ``spare_041_mux2_1_4``
     - (716.6, 873.2)
     - parity event or PERR#
   * - ``spare_044_nand2_1_1``
     - (1161.1, 873.2)
     - ID read
   * - ``spare_057_mux2_1_4``
     - (1166.4, 1024.4)
     - ID bit 0 cleared
   * - ``spare_058_inv_1_3``
     - (1315.2, 1024.4)
     - ID bit 1, inverted load
   * - ``spare_045_nand2_1_0``
     - (1309.4, 941.2)
     - ID bit 1 set

The hand-off's ``zillah_chip.spares_used.csv`` gives each with its master,
group and distance to the point it serves. The spare check of the run
counted them as functional cells:

.. code-block:: text

   check_spares: 14 used spares on ../build/eco_perr/pnr/spares_used.csv, 0 faults in the list
   check_spares: 55151 functional cells with 14 used spares, 331 groups with unused gates, 1972 unused spare gates
   check_spares: spare share 3.58% (at least 2.0%)
   check_spares: farthest cell u_core.u_pci_io._0377_ at 140.4 um (at most 150.0 um)

Mask list
---------

The per-layer comparison of the 1.1 GDS with the 1.0 GDS of the same run
found differences on nine layers, every one of them allowed, so 1.1 needs
new masks for these layers alone: Metal1, Via1, Metal2, Via2, Metal3,
Via3, Metal4, Via4 and Metal5.

.. code-block:: text

   gds_xor: masks that differ: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   gds_xor: PASS, 57 layers compared, every difference on Metal1 to Metal5 and Via1 to Via4

TopMetal1, TopMetal2, their vias and every layer below Metal1 are the same
as 1.0's, fill included.

Timing of the new paths
-----------------------

On sign-off's parasitics of the release run, in ns:

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow
     - hold, fast
   * - ``pci_perr_n`` to ``event_toggle[0]``, pad-window script
     - +2.240
     - +0.347
   * - ``pci_perr_n`` to ``event_toggle[0]``, sign-off's timing report
     - +2.294
     - not reported apart (the toggle's own loop, +0.260, is its worst hold path)
   * - ``read_wait`` to ``hrdata[1]`` and ``hrdata[0]``, sign-off's timing report
     - +2.965 and +3.039
     - +0.435 and +0.430
   * - between registers, the whole chip (1.0: +0.040 and +0.078)
     - +0.040 (``snoop_state[3]`` to ``cb_line[13]``)
     - +0.078 (a memory test register to an SRAM's BIST input)

On the router's extraction the ECO script read +2.441 ns and +0.310 ns on
the PERR# path with both corners loaded. The worst setup item of every
mode and corner is 0 ns at the lockup latch ``scan_lockup_0``, which
borrows, as in 1.0.

Hand-off items
--------------

``make handoff`` in the 1.1 run wrote 104 files of 16 items to
``build/eco_perr/handoff/`` and listed each with its SHA-256 in
``MANIFEST.csv``, whose own SHA-256 is
``312cf1ea3230d1dfcc618372d02fce5a40458ffb13cd9ecf8af75224d1fc23c3``.
The timing and IR reports are listed there. The pad table and the
abstract are byte for byte those of 1.0, and the constraints are the same
files. The other items:

.. list-table::
   :header-rows: 1

   * - path under ``build/eco_perr/handoff/``
     - SHA-256
   * - ``zillah_chip.gds``
     - ``698bc617bdb516a6bfd4c861274e0c139d15e47fc953d465e178219ddaeb9aff``
   * - ``zillah_chip.v``
     - ``1f6d29edc231a1c69bb74e4e16444812113ca3c9e9f41f9a560f540bef1b9986``
   * - ``zillah_chip.pads.csv``
     - ``529b2a104a1734e7f692ab733506f91fdcac87b9fb04db2ac679f7d1bb2485bd``
   * - ``zillah_chip.spares.csv``
     - ``ed1a9c9ff7525b8b4187432c9f259814cc36b1c2698106e1aac1e4c3a1499993``
   * - ``zillah_chip.spares.png``
     - ``db6cdccc3262ae2e2cb8caefb052f1ed634c7d35a75de4be08ec3d1959392d59``
   * - ``zillah_chip.masks.csv``
     - ``84bed94bce8b8181f61a906e2cb4ea906388fe28f2211f76d449e9d1ed29f403``
   * - ``zillah_chip.spares_used.csv``
     - ``b578e59a2652ff19e190221466910ef6bbf537a57c5b60b221acd2f3f48071ca``
   * - ``views/zillah_chip.lef``
     - ``711e950fcf528c11514dde8be1dfba1ddfcc65709047faaab50b915f830d24fd``
   * - ``views/zillah_chip_slow.lib``
     - ``97f23a803a69793996356ff4463957a6f68f2e7811a88f90f9a5293ba15134b6``
   * - ``views/zillah_chip_typ.lib``
     - ``cea264607890575b45fcb21d815794e9138c6c3b8bd6af33f6d8e9e025aab215``
   * - ``views/zillah_chip_fast.lib``
     - ``f5001f7770a6757582391832bb3effd931fe2c919657ac3e1ca31bcdbe3812ee``
   * - ``spef/zillah_chip.slow.spef``
     - ``608852cf6e7f86cc6bb508594fdfd959f4b4234fbea6ba4988a10f1dc726459c``
   * - ``spef/zillah_chip.typ.spef``
     - ``b988648ec6ca987495a67079fd385a4e1ac6f08046137d69c0aa3121dbdc00a6``
   * - ``spef/zillah_chip.fast.spef``
     - ``c5ff96ecd9da2e4e4663f94c3788db1dee2538358748df0c52a34b0098ac528d``
   * - ``report.json``
     - ``ce7ca1c2f96041dec811cf97f3bca80722632ede60633dc280cf250ccdf0497e``

Each item was read back by the hand-off's own checks in that run, as for
1.0, and the manifest check passed:

.. code-block:: text

   handoff_manifest: PASS, 104 files of 16 items in build/eco_perr/handoff/MANIFEST.csv
   handoff: 0 failed

What was run
------------

- Every check of the sign-off command for a block on
  ``signoff/zillah_chip_perr.toml``, frozen included: lock, design, size,
  structure, bench (12 runs, the ``perr`` test run after ``errors``),
  crossings, equivalence with the patched synthesis and the patched RTL,
  placement, coverage, antenna, parasitics, electrical, slack and clocks
  in three modes at three corners, corners, grid, constrained,
  exceptions, SDC, power, IR, macros, gate-level runs on both netlists,
  mutants, DRC with density, LVS, routing, goals (the four 1.0 goals and
  the four frozen ones) and the four planted faults of the buffer manager.
- The own checks on the 1.1 layout with the patched RTL: clock insertion
  and skew, IR at 1.25 times the workload power, spare cells with the
  list of used ones, decap, scan shift through the eight chains, the
  four-state check and the layered antenna check on the merged GDS.
- The per-layer comparison with 1.0's GDS and its bad inputs, the PCI bus
  checker's 46 cases (18 of them PERR#), and the hand-off with its
  read-back of every item.
- ``make lint`` at the root (pass), with the 1.0 waiver left out
  (``LINT_WAIVERS_1_0=``, fails on ``pci_perr_n_in`` unused), and
  ``make -C build/eco_perr/src lint`` in the release run's patched copy
  (pass), after the run.
- ``.ci/run`` on fresh clones of ``f6c2bdb``, ``caf2359`` and ``9ffc4fe``,
  later commits that change only documents and records: 9 of 9 steps
  passed in 17, 16 and 15 minutes.

What was not run
----------------

- ``make signoff`` of 1.0 on this commit (see Runs).
- The kit's extra DRC rules, as in 1.0.
- The buffer manager in the mutant draw, which stays under
  ``[[mutants.keep]]`` with its "tool:" reason. A sixth trial without the
  entry failed the same way (``runs/verify/mutants.rst``).
- A mutant on the new RTL lines: the seeded draw is the same as 1.0's and
  landed on none of them. The ``perr`` test and the PCI master's unit
  bench catch hand-made changes of the window, which were tried by hand
  and are not part of any make target.
- A PCI reset that lands inside a window, and PERR# asserted during reset.
- Whether a rebuild gives the hand-off files to the byte. The rebuilt
  netlist and DEF of the ECO matched the development build's.

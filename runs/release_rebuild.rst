Rebuilds of releases 1.0 and 1.1
================================

``make release-build RELEASE=1.0`` (or ``1.1``) makes a git work tree of
the release's commit under ``build/release/<version>/src``, with a
``build/`` folder of its own, and runs there the make goals of that
commit that build the synthesized netlist and the routed DEF. The router
runs at the thread count that the commit pins (7). The target then holds
both files to the release records of the main line with
``scripts/check_release.py``, which prints the recorded and the found
SHA-256 of each file. ``make release-check`` repeats only the check.

The two runs below were made one after the other on 2026-12-21, from
main-line commit ``7cb467b`` with the target as committed in the commit
that adds this record. Each had a build folder of its own
(``BUILD=<folder>`` on the make line).

Results
-------

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - goals in the work tree
     - checks
     - wall time
   * - 1.0
     - ``f972975``
     - ``synth``, ``pnr-final``
     - PASS, 2 of 2 files match ``runs/release_1.0.rst``
     - 213 s
   * - 1.1
     - ``2a2903b``
     - ``pnr-final``, ``eco-perr-synth``, ``eco-perr-layout``
     - PASS, 2 of 2 files match ``runs/release_1.0.rst`` and 2 of 2 match ``runs/release_1.1.rst``
     - 224 s

The 1.1 work tree builds the 1.0 chip first, because the ECO reads its
routed database, so the 1.1 run also holds that chip to the 1.0 record.
Every digest found equals the recorded one:

.. list-table::
   :header-rows: 1

   * - file in the work tree
     - SHA-256, recorded and rebuilt
   * - 1.0 ``build/synth/zillah_chip.v``
     - ``892f795f157c5e584dd86f21910a2708bcd07bdf63b1a9f402e28d7e6124cc1d``
   * - 1.0 ``build/pnr/zillah_chip.def``
     - ``0f7576d6e120c6cad6f622d75686315d52c7a66ea18c2becc151f0870f56927c``
   * - 1.1 ``build/eco_perr/synth/zillah_chip.v``
     - ``f72f63463e9b20084792d00240c41edf602a537ef9a29ed5ba689d2762ae92ba``
   * - 1.1 ``build/eco_perr/pnr/zillah_chip.def``
     - ``1da9913b8054a2ef468a5699d8231dcc69b17d100b4f9afd70cd4dd8e2d832a6``

The 1.0 layout figures of both runs are those of the 1.0 release run:

.. code-block:: text

   Note: [FLOW-040] 42281 cells, 8590 of them registers, area 2841184.3; ...
   14_final slow: worst setup 0.000 ns, worst hold 0.222 ns
   14_final fast: worst setup 0.000 ns, worst hold 0.100 ns
   14_final: 57804 cells of 1021854 um2, 196270 decap and fill cells

Commit of release 1.1
---------------------

``runs/release_1.1.rst`` gave the full hash of 1.1 as
``2a2903b20254d5fcb7d92b1ec4ee13d69d0a1ad9``, which is not an object of
the repository, so the first 1.1 run stopped after one second:

.. code-block:: text

   fatal: invalid reference: 2a2903b20254d5fcb7d92b1ec4ee13d69d0a1ad9

The short hash ``2a2903b`` names one commit,
``2a2903bbcd2fea3050987532e54660e9810b00e5`` ("Record PERR# of the
bridge's own writes as release 1.1, a metal-only ECO of 1.0"). The target
uses that hash, the run above is the one made with it, and the record now
gives it too.

Bad inputs
----------

``make release-check-bad`` writes stand-ins for the netlist and the DEF
and a copy of the 1.0 record that names their digests, then spoils one
thing a case. The check failed on every bad input and passed on the
stand-ins:

.. list-table::
   :header-rows: 1

   * - case
     - exit status
     - last line
   * - a line added to the netlist
     - 1
     - ``check_release: FAIL, 1 of 2 files differ from ... or are missing``
   * - the DEF digest reversed in the record
     - 1
     - same
   * - no DEF
     - 1
     - same, with ``found    no file``
   * - the DEF digest one digit short in the record
     - 1
     - ``check_release: FAIL, cannot read a path and a SHA-256 from the row ...``
   * - the stand-ins as recorded
     - 0
     - ``check_release: PASS, 2 of 2 files match ...``

The check also failed once on the rebuilt 1.0 netlist with a line added:

.. code-block:: text

   check_release: synthesized netlist, build/synth/zillah_chip.v
     expected 892f795f157c5e584dd86f21910a2708bcd07bdf63b1a9f402e28d7e6124cc1d
     found    be659bd996bb069b06f0ef321c9040079930aa0abc9476103277eaba26cd0f59  MISMATCH
   check_release: FAIL, 1 of 2 files differ from runs/release_1.0.rst or are missing

What was not run
----------------

- The GDS, sign-off, the own checks and the hand-off of either rebuild.
  Only the netlists and DEFs were compared.
- The target in a fresh clone. A fresh clone holds both commits and makes
  a work tree of 1.1 with ``eco/perr/perr.mk``, which was tried, but no
  layout was built there.
- An earlier 1.0 run (203 s) built the same two files, which matched, but
  its final check stopped because it called make again for the check.
  The check now runs in the target itself.

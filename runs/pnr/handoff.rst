Hand-off read-back on the release layout
========================================

``make handoff`` and ``make handoff-bad-inputs`` were run on the build of
the release run of commit ``3fcf70e`` (its routed chip, sign-off folder and
own checks), with the views written again from sign-off's parasitics and
the constraints of ``f5b8bf2``, which carry the corrected board model. The
layout itself was built on the earlier model. Both targets passed.

Abstract supply pins
--------------------

The first abstract, written as before, failed the pin check. The grid
stage gives VDD and VSS their pins on the core straps, and the abstract
took them from there:

.. code-block:: text

   check_lef_pins: pin VDD shape (348.120 2244.760 2341.800 2250.760) lies on no bond pad of the table

Nobody bonds to a strap, so the view script now moves the two core supply
pins onto their four bond pads each, in its own session only. The DEF and
sign-off keep the straps. IOVDD, IOVSS and every signal already had their
pin on a bond pad.

.. list-table::
   :header-rows: 1

   * - abstract
     - pins
     - pin shapes
     - faults
   * - before
     - 92
     - 285
     - 185 (strap shapes on no bond pad, and the eight core supply bond pads without a pin)
   * - after
     - 92
     - 100
     - 0

Results
-------

.. code-block:: text

   pad_table: PASS, 100 pads, 88 signal ports each on one pad, all inside the die
   spare_map: PASS, 331 groups, every spare input tied within its group
   check_gds: PASS, the hand-off GDS is the one that sign-off judged, with seal ring and fill
   check_netlist: PASS, the hand-off netlist is the one that equivalence proved
   check_sdc: func: 3 clocks (core_clk pci_clk sd_clk), 0 warnings, same as the run judged
   check_sdc: shift: 2 clocks (core_clk pci_clk), 0 warnings, same as the run judged
   check_sdc: capture: 3 clocks (core_clk pci_clk sd_clk), 0 warnings, same as the run judged
   check_lef_pins: PASS, 92 pins in 100 shapes, each on a bond pad of its net, and every pad pinned
   check_spef: slow: 2134 drivers without parasitics: 147 on port nets, 1987 with no load, 0 others; 0 partly annotated
   check_liberty: PASS, slow: 8 paths within 0.05 ns (worst 0.043 ns)
   check_liberty: PASS, typ: 8 paths within 0.05 ns (worst 0.034 ns)
   check_liberty: PASS, fast: 8 paths within 0.05 ns (worst 0.011 ns)
   handoff_manifest: PASS, 102 files of 14 items in build/handoff/MANIFEST.csv

The pad table written from the final DEF agrees, row for row, with the one
that the floorplan stage writes (``build/pnr/pad_positions.csv``). The
routed netlist that the flow writes (``build/pnr/zillah_chip.v``) is a
different text of the same DEF, so the hand-off takes the netlist that
sign-off exported and proved, by checksum.

The timing views were compared with flat timing of the routed netlist on
the same corner's parasitics, by slack in ns (view minus flat, worst of
the late and early paths):

.. list-table::
   :header-rows: 1

   * - pair
     - slow
     - typ
     - fast
   * - ``pci_clk`` to ``pci_ad[0]``, ``pci_frame_n``
     - -0.022
     - -0.002
     - 0.000
   * - ``pci_ad[0]``, ``pci_irdy_n`` to their registers
     - +0.043
     - +0.034
     - -0.011
   * - ``core_clk`` to ``sd_ras_n`` (against ``sd_clk``)
     - -0.114
     - -0.076
     - -0.059
   * - ``sd_dq[0]`` to its register (against ``sd_clk``)
     - -0.170
     - -0.118
     - -0.107

The PCI pairs are held to 50 ps. The SDRAM pairs are printed only, since
the view carries ``sd_clk``, which the chip generates on its own pin, as
a plain arc.

Every read-back failed on its spoiled item:

.. code-block:: text

   pad_table: pad gen_pci_ad[5].u_pad appears 0 times
   check_lef_pins: pin pci_ad[5] shape (1720.000 70.000 1790.000 140.000) lies on no bond pad of the table
   spare_map: spare_000_inv_1_1/A is not tied within spare_000 (None)
   check_spef: no parasitics on u_core.u_sdram_io.sd_a\[0\]$_SDFFE_PP0P_/Q on _001_
   check_liberty: FAIL, fast: 8 of 8 paths differ by more than 0.05 ns
   check_netlist: build/cases/handoff/netlist_edited.v differs from .../signoff/zillah_chip/layout/final.v
   check_sdc: func: Warning 366: zillah_chip.func.sdc line 17, port 'pci_lock_n' not found.
   check_gds: no seal ring
   handoff_manifest: FAIL, 14 items missing, 0 files unlisted

Unchecked
---------

Sign-off records the checksums of the mode files of the constraints but
not of the common file that they source, so the common file is read on
the netlist and not compared with the run. Here it was the newer one, and
the mode files were unchanged. The timing and IR reports are checked only
for being there. The views cover the functional mode alone, and each declares
IOVDD at the core voltage of its corner. Supply sequencing between VDD
and IOVDD was not analysed.

With the corrected board model, the PCI pairs above show hold at the
input registers of -1.24 ns (slow), -0.83 ns (typ) and -0.59 ns (fast) on
this layout, which was built under the earlier model, and setup at the
SDRAM read capture of +2.74 ns at the slow corner. These come from this
read-back alone, not from a sign-off run of the new constraints.

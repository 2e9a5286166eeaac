Pad timing after the first whole sign-off run
=============================================

The first whole sign-off run (layout of commit ``ce0ffba``, built and judged
in a fresh clone) met every path inside the chip and missed these at the
pads, besides the read window and the PCI inputs, which the board driver of
the specification decides (``signoff/pending``):

.. code-block:: text

   fail output_hold/func/fast_1p32V_m40C: -0.51944 ns (at least 0),
        u_core.u_pci_io.ad_oe_q[20]$_DFF_PN0_/Q to pci_ad[20]; 43 of 80 endpoints miss
   fail output_setup/capture/slow_1p08V_125C: -4.5335 ns (at least 0),
        u_core.u_mbist.fail$_DFFE_PN0P_/Q to pci_gnt_n[1]; 8 of 45 endpoints miss
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.51534 ns (at most 0.5),
        u_core.u_sdram_io.fall_beat[5]$_DFFE_NP_/CLK at 2.555, mean 2.04
   fail top_layer: 88 nets above Metal5: core_clk on TopMetal2 at 361.000 105.000 um, ...

Causes and fixes
----------------

PCI output-enable hold. At the fast corner the enable register, a clock tree
of about 0.45 ns behind the pad and the output pad give 1.53 ns, against the
2 ns that PCI asks for at the pin. The hold repair never buffered the nets
into the pads, also when it was allowed to take setup slack. All 43 misses
were output enables (the data paths have more logic). Global routing now
puts a chain of ``sg13g2_dlygate4sd3_1`` cells ahead of each PCI pad's output
enable. Two cells left 0.03 ns on 18 enables, so the chain has three. With
two cells the worst functional output setup at the slow corner was 1.31 ns at
``pci_gnt_n[1]``; with three it is an enable, 1.12 ns from ``ad_oe_q[25]`` to
``pci_ad[25]`` in the release run.

Test outputs in capture mode. The memory test flags and the core scan
outputs pass about 5.5 ns of output pad into the board load, against three
quarters of the 7.5 ns capture period. The flags change once a test and hold
for the cycle after a change (assertions in ``rtl/mbist.sv``), and the tester
compares scan outputs only while shifting. Both now have a two-cycle budget
in ``constraints/zillah_chip.capture.sdc``, and ``doc/interface.rst`` states
the tester's side of it.

Port register spread. The 16 falling-edge SDRAM capture registers are
clocked through the pad's falling edge, which arrives about 0.5 ns after the
rising one. Their inverters now hang on the net above their leaf buffer
wherever that buffer drives nothing else and the parent keeps a fanout of 8
or less (7 of 8 leaf buffers taken out). The first form ignored the fanout
and put two clock buffers at a fanout of 9, which the electrical check
failed.

Port pins above Metal5. The bond pad placement puts each port's pin on
TopMetal2. The bond pad is drawn from Metal2 up, so the floorplan now moves
each signal port's pin to Metal5 of its bond pad.

Figures
-------

The runs took the tree of each commit through the whole layout in a clone
and ran ``signoff run --only`` on it.

.. list-table::
   :header-rows: 1

   * - item
     - ``ce0ffba``, whole run
     - scripts of ``3d2c527``, two delay cells
     - ``0486e59``, three delay cells
   * - PCI output hold, fast corner
     - -0.519 ns, 43 misses
     - -0.029 ns, 18 misses
     - met
   * - capture output setup, slow corner
     - -4.53 ns, 8 misses
     - met
     - met
   * - port register spread, core_clk
     - 0.515 ns
     - met
     - met
   * - read window setup, slow corner (pending)
     - -5.25 ns
     - -5.52 ns
     - -5.52 ns

The read window's setup lost 0.27 ns because its registers are now clocked
earlier. On the layout of the last column sign-off's routing check passed
all 6 items, the routing layers among them, after 84 minutes.

Scan nets in the synthesized netlist
====================================

Layout swaps every flop for its scan twin after the floorplan and stitches
eight chains after the first placement. It needs three things from the
netlist: the scan enable ``test_mode && pci_req_n[0]`` as a net of its own,
the chain inputs behind ``pci_ad[7:0]``, and behind each of ``pci_ad[15:8]``
a tie cell of its own feeding the test multiplexer, which the stitching
replaces by the chain's last flop. The synthesis script checks all three and
writes ``build/synth/scan.rpt``; ``make synth-check`` fails on any fault.

On the committed RTL the check fails with 17 faults:

.. code-block:: text

   missing scan_en
   missing scan_in[0]
   ...
   missing a tie cell of its own for scan_out[0] at pci_ad[8]
   ...
   faults 17

Nothing reads ``scan_en`` or ``scan_in`` before scan insertion, so synthesis
drops them, and a ``set_dont_touch`` on the nets cannot hold them: an unread
net without a keep attribute is gone when the design is linked, and where
``pci_io``'s output port still names it, the kept name is dropped as one net
with another. The tied outputs fold into the multiplexers, because a kept
wire that is a constant loses its name:

.. code-block:: text

   Warning: [OUT-027] the kept wire scan_out_tie[0] of zillah_core is a
   constant or one net with another, and its name goes (7 more of its bits too)

The synthesis tool keeps a constant only as a placed cell. On a copy of
``zillah_core.sv`` with ``(* keep *)`` on ``scan_en`` and ``scan_in`` and eight
``(* keep *) sg13g2_tielo`` instances driving ``scan_out``, the check passes:

.. code-block:: text

   kept scan_en as u_core/scan_en
   kept scan_in[0] as u_core/scan_in[0]
   ...
   tied scan_out[0] by u_core/gen_scan_tie[0].u_tie
   ...
   faults 0

.. list-table::
   :header-rows: 1

   * - RTL
     - scan_en
     - scan_in
     - scan_out ties
     - faults
   * - committed ``zillah_core.sv``
     - dropped
     - dropped
     - folded
     - 17
   * - keep attributes and tie cells
     - kept
     - kept
     - 8 apart
     - 0

The change belongs in ``zillah_core.sv``. Until it lands, layout has no tie
cell to replace and no gated scan enable; a fallback to the raw
``pci_req_n[0]`` pad would shift every flop whenever an outside master
requests the bus, so the netlist must not go to scan insertion as it is.

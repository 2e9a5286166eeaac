Antennas at the SRAM pins
=========================

Sign-off's antenna check and the router's ``check_antennas`` judge each
net from the LEF antenna areas. The kit's SRAM LEFs give
``ANTENNAGATEAREA`` and ``ANTENNAMAXAREACAR`` for every pin, so the nets
at the SRAM pins are judged by both: ``check_antennas -net net21669
-verbose`` on the release layout of ``0182ea6`` lists the ratios of every
layer at ``A_DIN[32]`` of both data cache ways, and sign-off's check passes
with no net over its ratio. An earlier form of this record, and a row in
``signoff/pending`` with a reason that started with "tool:", said that the
SRAM views carry no antenna areas; that was wrong, and the row is gone.

What neither judges are the nets into the pads' inputs: the kit's pad
LEFs (``sg13g2_IOPadInOut16mA``, ``sg13g2_IOPadOut16mA``,
``bondpad_70x70``) have no antenna gate areas, which sign-off states in a
note. The kit's antenna deck in its stock form also passes a gate whose
diode is joined only on a higher metal. This record covers the check that
judges every gate on the GDS, pads' and SRAMs' included, and a layout with
a diode at every SRAM pin that was tried and not kept.

Layered antenna check
---------------------

``make checks`` runs the kit's antenna deck on the merged GDS with two
edits made at run time by ``scripts/layered_antenna_deck.py``: a layer's
ratio is set to zero only when a diode of more than 0.16 um2 is joined by
that layer or a lower one, and the net-wide diode flag, which raises the
limit from 200 to 20,000 for every layer, is dropped.
``scripts/check_antenna.py`` fails on any gate in the report and on a log
that does not reach the deck's last rule.

On its bad input (``tests/cases/antenna_bad.py``: two 0.2 um2 gates on
100 um2 Metal1 wires, the second with a 1 um2 n+ diode) the check flags
the first gate on every metal layer and leaves the second alone:

.. code-block:: text

   check_antenna: gate polygon: (0.9,0;0.9,1;1.1,1;1.1,0) ratio 500
   check_antenna: FAIL, 1 gates over their antenna ratio

On the release GDS of commit ``0c29524`` the deck ran for 63 minutes on one
core (5.7 GB) and reported no gate over its ratio in any of its 31 rules,
with the flow's antenna repair after global routing (a ratio margin of
30%) and the router's own antenna pass as the only protection. No diode is
needed at the SRAM pins.

Diode at every SRAM pin
-----------------------

Before the deck's result was known, a diode (``sg13g2_antennanp``) was put
beside each SRAM input pin and beside each gate that an SRAM output drives,
after the first timing repair of the global route stage: 2,792 cells. The
layout was rebuilt from the clock tree of the ``0c29524`` release layout
with seven router threads.

.. list-table::
   :header-rows: 1

   * - layout
     - global route, between registers (ns)
     - hold, fast corner, global route (ns)
     - sign-off setup between registers (ns)
     - sign-off hold (ns)
   * - release, no diodes
     - -0.064
     - +0.042
     - +0.078
     - +0.053
   * - diodes, neighbours free to move when the diodes were placed
     - -0.053
     - -0.055
     - not run
     - not run
   * - diodes, every other cell locked while they were placed
     - -0.045
     - +0.041
     - -0.025 (``u_cpu.e_target[25]``, 2 endpoints)
     - +0.033

With the neighbours free to move while the diodes were legalized, the tag
SRAMs' BIST inputs lost up to 0.1 ns of hold at global route. Locked, hold
stayed where it was, but the new routes cost the branch target path from
the instruction cache's PC register 0.1 ns at sign-off. Because the layered
deck finds no violation without the diodes, they were left out.

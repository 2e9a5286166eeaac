Timing repair on the routed chip
================================

The flow has no repair stage after detailed routing, because the paths
between registers meet setup and hold at sign-off without one and the
paths that miss start at the pads, where no repair helps
(``runs/pnr/pad_windows.rst``). This record covers a trial of such a stage
on the layout with SRAM diodes (``runs/pnr/antenna_sram_pins.rst``), whose
branch target path missed setup by 0.025 ns at sign-off, and why the
stage was not added.

Trial
-----

The router's routed repair (``tools/README.rst``) still stops in its slew
and load pass with the internal error seen before. Without that pass it
ran, sized 63 cells, routed the changes and reported the ends within
reach at -0.008 ns, the worst of them a PCI input. Its second and third
rounds were undone for too little gain.

The repair lays plain fill where it has moved cells. After the first
trial the decap check failed on 64 row gaps, the widest 97 um, and when
the plain fill was taken out and decap and fill were placed again, the
fill placement still put plain fill into 38 of them. The second trial
noted each decap cell before the repair and put it back afterwards where
only fill stood on its place. Of the 446 decap cells that the repair had
taken out, 34 went back, and the rest of their places held moved cells.
The holes were filled and the chip routed again (107 router violations,
then none).

.. list-table::
   :header-rows: 1

   * - layout
     - flow, between registers (ns)
     - sign-off setup between registers (ns)
     - sign-off hold (ns)
     - decap check
   * - routed, no repair
     - -0.131
     - -0.025
     - +0.033
     - pass
   * - repair, aiming at +0.05 ns
     - -0.096
     - +0.001
     - +0.038
     - fail, 64 gaps
   * - repair aiming at +0.15 ns, decap put back, routed again
     - -0.117
     - -0.095
     - +0.033
     - fail, 93 gaps up to 4.8 um

Sign-off endpoints, second trial:

.. code-block:: text

   u_core.u_cpu.e_target[25]$_DFFE_PP_/D   -0.0949
   u_core.u_cpu.e_target[24]$_DFFE_PP_/D   -0.0825
   u_core.u_cpu.e_target[28]$_DFFE_PP_/D   -0.0456

In the second trial the repair read its worst end within reach at
-0.008 ns before the decap cells went back and the chip was routed again,
and sign-off then read the branch target path at -0.095 ns. A stage that
loses decap and needs a second detailed route for a gain that does not
hold at sign-off was not added. The release layout has no diodes and meets
setup between registers by +0.078 ns, so nothing is left for such a stage.

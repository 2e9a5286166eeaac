PERR# of the bridge's own writes
================================

Release 1.1 records PERR# from the target of a write that the bridge
masters, and reads ID as 0x5A48_0002. It is made in metal and via layers
on the routed chip of release 1.0, from spare cells that 1.0 placed. The
RTL, benches and scripts of 1.0 stay as they are, so that ``make signoff``
still builds and judges 1.0, and every change of 1.1 to RTL, tests or
documents is a patch here that make applies to a copy of the project in
``build/eco_perr/src``.

Function
--------

When a data phase of the bridge's write completes at PCI edge k, without
retry or abort, the master stands in its turnaround state from edge k+1 to
k+2. PERR# from the pad in that clock raises the PCI parity event, which
the event toggle of the PCI crossing samples at edge k+2, and which sets
STATUS.PARITY_ERROR through the crossing as every other parity error does.
The change adds no register and no crossing. ``rtl.patch`` writes it in
that form, so that equivalence matches the ECO register for register:

.. code-block:: systemverilog

   assign perr_window = state_q == M_TURN && write && !retry_q && !error_q;
   assign pci_target_perr = pci_master_perr_window && !pci_perr_n_in;

The bridge's own PERR# never falls in the window. It drives PERR# low two
clocks after a data phase that it receives, and the next write that it
masters completes no earlier than three clocks after the last data phase
of a write into it, so the window opens at least two clocks after the
bridge has let PERR# go. The PCI unit benches assert in every clock that
the bridge's PERR# output enable is off while the window is open, and the
chip bench's PCI target checks the line at every window of a bridge write.

The ID's two low bits are gated by the ID select in ``cfg_regs``, after the
read multiplexer. With the select one-hot this reads exactly as a changed
ID constant, and the patched RTL gives the two bits precedence over the
other selects so that the netlist and the RTL agree for every select.

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``rtl.patch``
     - ``pci_master`` (window output), ``zillah_core`` (PERR# into the parity event), ``cfg_regs`` (ID 0x5A48_0002)
   * - ``tb.patch``
     - reference model, PCI bus checker, PCI target model, the PCI master's unit bench, the chip bench's ``perr`` test
   * - ``design.patch``
     - the ``perr`` test after ``errors`` in one run of the bench list, which sign-off holds to twelve runs
   * - ``doc.patch``
     - ``doc/interface.rst``: the ID's fields, PERR# of the bridge's writes, what STATUS.PARITY_ERROR records
   * - ``tests.patch``
     - the PCI bus checker's bad-sequence test with 18 PERR# cases
   * - ``tools.patch``
     - the ``perr`` bench run, and lint without the waiver of the unused PERR# input
   * - ``faults/``
     - the buffer manager faults of 1.0, planted in the copy

Layout
------

``eco.tcl`` opens the 1.0 routed database and finds by name the registers
that the change joins: the master's state, retry and abort registers, the
request FIFO's kind bit and read pointer, the event toggle and the XOR in
front of it, and the ID select, read wait and read data registers of
``cfg_regs``. For each gate it takes the unused spare of the right kind
nearest to the cells that the gate joins, moves its inputs from the tie
nets to the functional nets, and takes the wires off every net whose pins
changed. The router then lays those nets again on Metal1 to Metal5, with
antenna violations cured by metal bridges alone. No cell is added, moved
or removed, and the top metals keep the supply grid as 1.0 drew it.

The turnaround state is taken from 1.0's own decode of it, which the
master keeps inverted for its IRDY# drive, because ``state_q[1]`` already
drives eight pins, the fanout limit. A two-input multiplexer with its
select on one data input serves as an OR gate. The PERR# pad's input pin
drives the long hop toward the PCI logic itself, within its 0.51 pF load
limit at the slow corner, and sign-off's electrical check passed on it.
Without delay, PERR# missed hold at the event toggle by 0.08 ns at the
fast corner on the router's extraction. Four spare inverters along the
route, a group apart, give it 0.35 ns of hold on sign-off's extraction and
leave 2.2 ns of setup at the slow corner. Fourteen spare cells are used.
``build/eco_perr/pnr/spares_used.csv`` lists each used cell with its
place, its function and its distance to the point that it serves (the
middle of the cells it joins, or its place on the PERR# route).

Building
--------

``make signoff-eco`` builds release 1.1 from a clean checkout:

1. the 1.0 chip from the unchanged files, held to the SHA-256 of its
   synthesized netlist and routed DEF in ``runs/release_1.0.rst``
   (``eco-perr-base``),
2. the patched copy and its synthesis, the reference netlist of 1.1
   (``eco-perr-synth``),
3. the ECO on the 1.0 database and the 1.1 GDS by the 1.0 stream, seal and
   metal fill rules, with 1.0's Activ and GatPoly fill (``eco-perr-layout``,
   ``eco-perr-gds``),
4. the per-layer comparison with 1.0's GDS, whose differing layers are the
   stepping's masks (``eco-perr-xor``),
5. sign-off of ``signoff/zillah_chip_perr.toml``,
6. the comparison on its bad inputs and the PCI bus checker with the
   PERR# cases (``eco-perr-bad-inputs``, ``eco-perr-bus-check``),
7. the own checks and the hand-off in ``build/eco_perr/handoff``
   (``eco-perr-checks``, ``eco-perr-handoff``).

``SIGNOFF_FLAGS=--record`` renews the ``zillah_chip_perr`` rows of
``runs/signoff.csv``.

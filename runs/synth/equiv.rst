Equivalence of the synthesized chip
===================================

``make equiv`` builds a reference of the RTL with the synthesis tool's
reference writer and proves ``build/synth/zillah_chip.v`` against it. The pads
are black boxes in both designs, compared at their pins, because the
reference cannot hold a cell that drives an inout port; their outside pin is
declared an input in the box file, and ``c2p`` and ``c2p_en`` are compared.
The SRAMs are compared at their pins too. The job frees the registers (mode
``replace``) and lets an x of the RTL take no value of its own choosing
(``golden_x: free``). With two clocks it runs with ``control_rule: off``, so
glitches on clocks and resets are not looked for.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming the
   golden powers up in whatever state serves; control_rule: off ...; boxes,
   compared at their pins alone: 98; instances dropped: 0 in the golden, 12
   in the candidate

The twelve dropped instances are the supply pads, which have no signal pins.
To show that the job can fail, one ``sg13g2_nand2_1`` in the processor
(``u_core.u_cpu._05929_``) was changed to ``sg13g2_nor2_1`` in a copy of the
netlist:

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1)

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - result
     - time (s)
   * - PCI units only
     - 2,384
     - equivalent
     - 6
   * - full core, ``golden_x: dont_care``
     - 44,859
     - equivalent
     - 9
   * - full core, ``golden_x: free``
     - 44,379
     - equivalent
     - 9
   * - full core, one gate changed
     - 44,379
     - not equivalent
     - 75

Pairing the registers one to one (``registers: paired``) ended with no answer
(exit 2, a register without a partner) and is not used.

The placed netlist with scan is compared by ``make equiv-placed`` out of test
mode (``test_mode`` held at 0). Its first trial, on a placed and stitched DEF
of an earlier netlist against that netlist, found 9,019 points that differ,
the first at the ``pci_ad[8]`` pad behind the scan output multiplexer:

.. code-block:: text

   Found difference for PO: gen_pci_ad[8].u_pad.c2p (index 0)
   diagnosis: suspect: scan_out_mux_0 (sg13g2_mux2_1) net scan_out_0
   Verdict: NOT-EQUIVALENT (exit 1)

The witness held the ``test_mode`` port at 0, but every pad was a black box,
so the core saw the free output of the ``test_mode`` pad and scan enable and
multiplexer selects were free too. Input and output pads are now buffers in
both designs, and only the bidirectional pads stay boxes. The same trial then
passed:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants:
   test_mode=0; ... boxes, compared at their pins alone: 69; instances
   dropped: 12 in the golden, 120 in the candidate

.. list-table::
   :header-rows: 1

   * - job
     - result
     - time (s)
   * - placed DEF against its netlist, all pads boxed
     - not equivalent (test_mode held outside the pad)
     - 14
   * - placed DEF against its netlist, input and output pads as buffers
     - equivalent
     - 10
   * - synthesized chip against the RTL, input and output pads as buffers
     - equivalent
     - 9

The 120 instances dropped in the placed netlist are spare cells, the lockup
latch and ties that no output depends on.

The placement of the current netlist (``build/pnr/8_detail.def``, scan
swapped and stitched) then proved equal to the RTL out of test mode, in one
minute with the netlist written from the DEF:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants:
   test_mode=0; ... boxes, compared at their pins alone: 69; instances
   dropped: 0 in the golden, 120 in the candidate

Scan shift and capture are not compared here; the scan shift simulation
covers them.

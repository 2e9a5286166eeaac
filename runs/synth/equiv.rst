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
(exit 2, a register without a partner) and is not used. The placed netlist
with scan is compared by ``make equiv-placed`` out of test mode
(``test_mode`` held at 0); it has not been run yet, since layout writes no
netlist of the placed chip so far.

SRAM clock and enable pins
==========================

Every chip bench run checks the clock and enable pins of the ten SRAM
macros against the states that the plan lists under Memories. The macro
models in ``tb/models/sram_macros.v`` instantiate the kit's behavioral
core and a pin checker, and sign-off's configuration names that file as
the model of the three macros, so the check sees the macros' own pins on
the RTL and on the netlists alike. The checker samples the enables at each rising edge of the bench's
core clock, counts the rises of ``A_CLK`` and ``A_BIST_CLK`` at that edge,
and judges every edge from the first release of ``rst_n`` on while
``test_mode`` is low. At the end of each run the bench fails unless exactly
one checker was bound to each of the ten macros.

Idle write and read enables
---------------------------

The first version also required ``A_WEN`` and ``A_REN`` to be low in a
cycle without an access. It failed on every macro at the first edge after
reset, and in the idle window of the ``workload`` run:

.. code-block:: text

   206250 ERROR SRAM u_icache.u_tags pins MEN 0 WEN 0 REN 1, BIST_EN 0 BIST_MEN 0 BIST_WEN 0 BIST_REN 0
   206250 ERROR SRAM g_bank[2].u_bank pins MEN 0 WEN 1 REN 0, BIST_EN 0 BIST_MEN 0 BIST_WEN 0 BIST_REN 0
   248101200 ERROR halted, PCI idle: u_icache.u_way0 clocked 0 times with enables high in 267 cycles

The caches and the buffer manager drive each wrapper's ``ren`` as the
inverse of its ``wen``, so one of the two is always high. The kit's model
ignores both while the memory enable is low, and the clock did not rise in
any of these cycles, so the design is right and the rule was wrong. The
plan now leaves ``A_WEN`` and ``A_REN`` free while ``A_MEN`` is low, and the
idle window counts clock rises and cycles with ``A_MEN`` high or a test
access.

.. list-table::
   :header-rows: 1

   * - check
     - runs passing
   * - ``A_WEN`` and ``A_REN`` low while idle
     - 0 of 12
   * - ``A_WEN`` and ``A_REN`` free while ``A_MEN`` is low
     - 12 of 12

Counts in the workload run
--------------------------

Both instruction cache ways and the tag SRAM are read on every fetch, and
the four buffer banks share the posted bursts evenly. No macro clocks without an
access, and the idle window of 2 us after the halt has none of either
(``FIGURE idle_sram_clocks 0``).

.. list-table::
   :header-rows: 1

   * - macro
     - clock rises
     - accesses
   * - ``u_icache.u_way0``, ``u_way1``, ``u_tags``
     - 12,833, 12,777, 12,784
     - the same
   * - ``u_dcache.u_way0``, ``u_way1``, ``u_tags``
     - 4,622, 1,819, 4,354
     - the same
   * - ``g_bank[0]`` to ``g_bank[3]``
     - 1,340 each
     - the same

Mutants 3 and 18
----------------

Both were applied by hand to a scratch copy of the RTL, each through a
copy of its wrapper used only by the mutated instance, and the whole bench
was run.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - runs failing
     - first message
   * - 3
     - ``A_REN`` of ``u_dcache.u_way1`` tied high
     - 10 of 12 (``reset_core`` and ``reset_pci`` pass)
     - ``ERROR SRAM u_dcache.u_way1 pins MEN 1 WEN 1 REN 1``, a write-through on a store
   * - 18
     - clock gate enable of ``u_dcache.u_tags`` tied high
     - 12 of 12
     - ``ERROR SRAM u_dcache.u_tags: A_CLK rose 1 and A_BIST_CLK 1 times at a core clock edge without an access``

In the ``workload`` run mutant 18 also fails the idle window:

.. code-block:: text

   FIGURE idle_sram_clocks 267
   248101200 ERROR halted, PCI idle: u_dcache.u_tags clocked 267 times, A_MEN or a test access in 0 cycles

Gate-level runs
---------------

Sign-off's gatesim check was run alone (``--only gatesim``) on the
synthesized and final netlists of the release build, from a scratch copy
of the tree whose ``design.json`` lists ``tb/sram_pins.sv`` among the bench
files (the first form). In the flattened final netlist the macros are named
``u_u_core.u_dcache.u_way1.u_macro`` and so on, and the checkers still
find their macro by the end of the path. Every run passed on both netlists
from all four starts, with the refill order case of commit 44b0ded in the
bench:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1397 s

The ``workload`` run gives the same clock and access count for every
macro on the RTL, the synthesized netlist and the final netlist, and no
clock or access in the idle window on any of them.

With the checker left out of the 256x32 model in a scratch copy, the
``workload`` run fails on the check that each macro has its checker:

.. code-block:: text

   256431200 ERROR 0 SRAM checkers at g_bank[0].u_bank, one expected
   256431200 ERROR 0 SRAM checkers at g_bank[3].u_bank, one expected

Checker in the bench or in the model
------------------------------------

The first form of the check bound the checker into the kit's models from
a bench file, and took the core clock, reset and test mode from the bench
top by name. The mutant results and the gate-level runs above were taken
with that form. Sign-off's design check rejects it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 3 s
           fail bench/inside: 3 places where the bench reaches inside the design:
           tb/sram_pins.sv:189 bind RM_IHPSG13_1P_256x64_c2_bm_bist, ...

The checker therefore moved into the macro models, which sign-off reads
with the RTL and the netlists, and the bench now sets the three signals in
the checkers' package, the clock in the same step as its own. A model may
not name the bench's modules, and the RTL must elaborate without the
bench, so the package and the checker stand in the model file. With the
model form, ``--only design,bench`` passes:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 70 s

The per-macro counts of every run are the same in both forms. The
gate-level runs pass with the model form too, which sign-off then also
takes for the netlists:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1469 s

The hand-applied mutants were not repeated with the model form, and
sign-off's mutant check has not been run with either form, so the mutant
figures come from the whole bench on hand-edited copies of the RTL.

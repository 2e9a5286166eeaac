Core reset run against the reset clause
=======================================

The core reset clause in the interface specification (Clocks and resets,
``rst_n`` alone) allows SDRAM commands for four core clocks (30 ns) after
``rst_n`` falls, and after that only the second burst of a line whose first
burst was already issued. DQM must then be high until the next command, and a
byte in SDRAM holds either its old or its new value.

The SDRAM model used to flag every command while ``rst_n`` was low, and
started its 100 us wait at the fall. It now follows ``rst_n`` itself:

.. list-table::
   :header-rows: 1

   * - time after the fall of ``rst_n``
     - the model accepts
   * - up to 30 ns (launch, the falling ``sd_clk`` edge)
     - any command, judged by the bank and timing rules as usual
   * - later, until the init precharge
     - only the second burst of a line whose first burst was issued
   * - after the window, outside allowed bursts
     - DQM at 11 on every rising ``sd_clk`` edge
   * - from the release
     - the 100 us wait, precharge, two refreshes and mode register

Writes accepted before a core reset are shadowed as old-or-new, so the final
SDRAM comparison holds the byte rule.

Verilator hazard
----------------

The 1 us pulse runs in a fork whose other branch waited on ``rst_n`` at the
step where it fell. Verilator 5.046 then hides that edge from every other
process, so the model (and possibly the design) missed it. A four-line
example shows the same: with a sibling ``@(posedge r)`` or ``wait (r === 0)``
that starts in the same step, an ``always @(negedge r)`` elsewhere never runs.
The branch now waits 1 ns before it waits on ``rst_n``.

Result
------

.. code-block:: text

   240198200 sdram_model: rst_n fell
   240221250 sdram_model: WRITE 15.5 ns after rst_n fell
   240341250 sdram_model: ERROR DQM 00 135.5 ns after rst_n fell, with no burst in progress
   241256250 sdram_model: DQM high 233.0 ns after rst_n fell
   reset_core: 3 errors (bench 0, master 0, target 0, SDRAM 3), 185 SDRAM lines, 926 PCI attempts

.. list-table::
   :header-rows: 1

   * - pulse
     - commands after the window
     - DQM 00 with no burst, first seen
     - ``sd_clk`` stops
   * - 2 us in mid-traffic
     - none
     - 42.6 ns after the fall
     - about 320 ns after the fall
   * - 1 us, access in the first clock
     - one second WRITE burst, launched 15.5 ns after the fall
     - 135.5 ns
     - 233 ns
   * - 5 ns, read in the first clock
     - none
     - 33.5 ns
     - 236 ns

Before the model change the run failed with ``WRITE while the controller is
in reset`` on the allowed second burst. With the new model every command lay
within the clause and every compared byte was old or new (3188 bytes, none
differ), and the one remaining fault was in the design: DQM kept its running
value (00 on idle edges) until ``sd_clk`` stopped, and was high only from the
first edge after the release.

The design now holds DQM high on every clock but the write beats and the eight
clocks from each READ. The run then passes with the same model:

.. code-block:: text

   240198200 sdram_model: rst_n fell
   240221250 sdram_model: WRITE 15.5 ns after rst_n fell
   341291250 sdram_model: init sequence starts, 1 commands in the reset window
   reset_core: 0 errors (bench 0, master 0, target 0, SDRAM 0), 185 SDRAM lines, 926 PCI attempts

.. list-table::
   :header-rows: 1

   * - bench and design
     - result
     - first error
   * - old model
     - fail, 3 errors
     - ``WRITE while the controller is in reset`` (the allowed second burst)
   * - new model, DQM kept from reset to the first command
     - fail, 3 errors
     - ``DQM 00 42.6 ns after rst_n fell, with no burst in progress``
   * - new model, DQM high outside bursts
     - pass
     -

``sd_clk`` itself stops low 233 to 320 ns after the fall and runs again at
the release. The specification gives ``sd_clk`` as the core clock divided by
two and says nothing of a stop in reset, so the bench does not judge it.

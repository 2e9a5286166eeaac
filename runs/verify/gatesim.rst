Gate-level bench runs
=====================

Sign-off's gatesim check runs every bench run on the synthesized netlist
(``make synth``, ``build/synth/zillah_chip.v``, 41,929 cells) and on the final
netlist of the layout, each from three random start states and from all ones,
with cells taken from Liberty and no delays. The bench judges nothing before
reset has acted: the SDRAM model is armed 100 ns into the power-up reset, the
PCI checks start at 1 us, and the BFMs sample only after their resets.

Synthesized netlist
-------------------

.. code-block:: text

   synth/test=workload pass passes from seed1, seed2, seed3, ones
   ...
   synth/test=reset_core pass passes from seed1, seed2, seed3, ones
   synth/test=models pass passes from seed1, seed2, seed3, ones

.. list-table::
   :header-rows: 1

   * - design
     - runs passing from all four starts
     - failing
   * - before DQM was held high outside bursts
     - 11 of 12
     - reset_core, from every start, ``DQM 00 42.6 ns after rst_n fell``
   * - DQM high outside bursts
     - 12 of 12
     -

The reset_core failure was the same design fault as in RTL, so the bench
needed no change for random starts.

Final netlist
-------------

The final netlist cannot be read, so none of its runs start:

.. code-block:: text

   error final/build: yosys exited with 1: layout/final.v:90685: ERROR: Cannot add
   cell `\scan_lockup_tie' because a signal with the same name was already
   created at layout/final.v:17226.7-17226.22!

The scan stitching script creates a tie cell and the net that it drives
under the same name (``scan_lockup_tie``), which Verilog forbids within one
module. This is a fault of the layout scripts, not of the bench. It stands
in ``signoff/pending`` under ``gatesim:final/build`` until the cell or the net is
renamed and the layout rerun.

Read burst rate
---------------

The refill run now also checks the read burst rate against the interface
specification (two data phases in every three clocks, one wait state after
every second data phase). It fails in RTL: the last data phase of a 32-word
burst follows two wait states after a single phase (2 of 17 wait states).
The figures above were taken before that check was added (commit 6ac11d2),
when all twelve runs passed.

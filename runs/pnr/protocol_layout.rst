Layout of the PCI protocol fixes
================================

The PCI protocol fixes (``runs/verify/pci_protocol.rst``) add paths from
the FRAME#, IRDY#, TRDY# and STOP# pads into the target's and the master's
state and output registers. Each of these runs took the tree of its commit
from synthesis to GDS in a clone and ran ``signoff run --only
slack,electrical`` on it. Setup between registers is given apart from the
pad paths, which the board driver of the specification leaves short
(``runs/pnr/pad_windows.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflowed gcells after global route
     - setup between registers, slow corner
     - pad paths, typical corner
   * - ``618de1f``, 8 threads
     - pads into every target decision
     - 6 (limit 5, then 8)
     - not read apart
     - -0.86 ns, 45 endpoints
   * - ``1307918``, 8 threads
     - pads only into the target's end and hold decisions, master IRDY#
     - 13
     - not routed
     - not routed
   * - ``f9f6d18``, 8 threads
     - Metal3 keeps four fifths of its tracks
     - 1
     - -2.09 ns, 125 endpoints
     - met
   * - ``f001cd1``, 8 threads
     - setup repair closes the ends within reach
     - 5
     - -0.29 ns, 16 endpoints
     - met
   * - same, setup margin 0.4 ns
     - repair aims 0.4 ns past zero
     - 1
     - -0.66 ns, 37 endpoints
     - met
   * - ``f001cd1``, 7 threads
     - the router's area price lowered to 10
     - 2
     - +0.098 ns
     - +0.015 ns
   * - ``4dbe123``, 7 threads
     - a third of the endpoints weight nets in placement
     - 1
     - +0.078 ns
     - +0.19 ns

Every run that was routed ended detailed routing with no violation.

Congestion
----------

The six and then thirteen overflowed gcells were single tracks at the
east end of the channels between the cache SRAMs, in a column at
x = 1216 to 1231 um, where the channels' wires leave eastward on the
horizontal layers through a mouth that is kept free of cells:

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:27 usage:28 congestion:1
   bbox = (1216.8000, 1728.0000) - (1224.0000, 1735.2000) on Layer -

With Metal3 derated by a fifth instead of a quarter, one gcell was left.

Setup between registers
-----------------------

The paths that missed ran from the instruction cache's fetch registers
through the hit compare and the processor's decode into its instruction
queue and branch target registers. Their cells lie in several cache
channels, and the wires between channels turn in the west band or the
clock column, so that routed wires came out far longer than global
routing had estimated:

.. code-block:: text

   fail setup/capture/slow_1p08V_125C: -2.089 ns (at least 0),
        u_core.u_icache.pc_q2[10]$_DFF_P_/Q to u_core.u_cpu.g_queue[1].u_gate.u_cell/GATE

Setup repair spent its effort on the pad endpoints, which it cannot close.
Telling it to close the reachable ends (the router's options file in
``tools/``) left 16 endpoints short by up to 0.29 ns. Timing-driven
placement gives its weights to the endpoints nearest the worst slack,
which were all pad paths; letting a third of the endpoints weight nets
closed the rest. Raising the repair's setup margin to 0.4 ns made the
result worse, and lowering its price of area also met timing, but left
the pad paths 0.015 ns of setup at the typical corner.

Repair on the routed chip
-------------------------

Two repairs of the routed databases of ``f9f6d18`` and ``f001cd1`` were
tried before the placement change, and neither was kept in the flow. The router's own
repair of routed timing stopped with an internal error in its first pass
of slew and load repair, and with that pass left out it kept the pad
slack as its aim and changed nothing between registers. Setup repair on
the extracted wires, with the fill taken out, took every change back
because the worst pad slack ended 0.11 ns worse:

.. code-block:: text

   [CRITICAL LPN-0009] internal error: panicked at crates/lp-opt/src/buf/sites.rs:98:64:
   [INFO RSZ-9930] The repair is taken back (WNS -7.479, TNS -1296.3, area +1.6%):
        timed in full, it ended worse than it began.

The layouts of 7 and 8 threads differ, so the router is now pinned to
seven, the count of the run that closed.

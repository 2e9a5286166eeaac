Zillah-HBMC integration notes
=============================

Zillah-HBMC is a host bridge and SDRAM controller for CompactPCI controller
boards: a 32-bit 33 MHz PCI bus, one x16 SDR SDRAM and an RV32I processor
with its own caches, on a 2.69 mm square IHP SG13G2 die inside a ring of
100 pads. These notes are for you if you design the board or the system
around the chip. What the chip does at its pins and registers is in
``interface.rst``.

Each figure below names the run that made it. Unless stated otherwise the
figures come from the release run of commit ``f972975`` (``make signoff``
on a fresh clone), whose sign-off verdict was SIGNOFF PASS. That run is
release 1.0; ``runs/release_1.0.rst`` records it with the checksum of
every hand-off file.

Hand-off files
--------------

``make signoff`` judges the one layout at both speed grades and ends with
``make handoff``, which collects the following from those two runs into
``build/handoff/``. It fails if an item is missing or fails its read-back
(see Checking the hand-off below). ``build/handoff/MANIFEST.csv`` lists
each file with its SHA-256 and the command that made it. Items of the
layout come from the 150 MHz run, and those that depend on the grade stand
under ``150/`` and ``133/``.

.. list-table::
   :header-rows: 1

   * - item
     - path under ``build/handoff/``
   * - merged GDS with seal ring and fill, as sign-off judged it
     - ``zillah_chip.gds``
   * - pad table: every signal and supply pad with its pin or net, pad cell, edge, slot and bond pad centre
     - ``zillah_chip.pads.csv``
   * - spare-cell map and its picture
     - ``zillah_chip.spares.csv``, ``zillah_chip.spares.png``
   * - routed netlist, the one that equivalence proved
     - ``zillah_chip.v``
   * - abstract (LEF) and a timing view (Liberty) for each corner, at the 150 MHz grade
     - ``views/zillah_chip.lef``, ``views/zillah_chip_{slow,typ,fast}.lib``
   * - parasitics of each extraction corner, the same in both runs
     - ``spef/zillah_chip.{slow,typ,fast}.spef``
   * - constraints of each mode: the shared files, and for each grade an entry file that sets its core period
     - ``sdc/zillah_chip.{func,shift,capture,common}.sdc``, ``sdc/{150,133}/zillah_chip.{func,shift,capture}.sdc``
   * - sign-off timing reports of each grade, mode and corner
     - ``timing/{150,133}/{func,shift,capture}/{slow,typ,fast}/*.rpt``
   * - IR reports at each grade's workload power (sign-off) and at 1.25 times the 150 MHz power (own check)
     - ``ir/signoff/{150,133}/``, ``ir/checks/``
   * - sign-off report of each grade, with the verdict and the checksum of every input
     - ``signoff/{150,133}/report.json``

Read a grade's constraints through its entry file, which sets
``CORE_PERIOD`` (6.667 or 7.5) before it sources the shared mode file. The
shared files read alone give the 150 MHz grade.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C) for the core, with the pad ring at 3.0 V, 3.3 V and 3.6 V.

Pins and pads
-------------

The previous part's pinout is kept. PCI occupies the west and south edges
and the west end of the north edge, and the SDRAM the rest of the north
edge and all of the east edge. ``core_clk`` enters at the south slot next
to the south-west corner. Each edge holds 25 pads at an 82 um pitch, with
a 70 um bond pad outside each pad, its centre 105 um from the die edge.
Corner cells and pad fillers have no bond pad.

.. list-table::
   :header-rows: 1

   * - edge
     - slots 0 upwards (west to east on south and north, south to north on west and east)
     - supplies
   * - south
     - ``core_clk``, ``rst_n``, ``test_mode``, ``pci_ad[19:0]``
     - VDD, VSS in slots 23, 24
   * - west
     - ``pci_ad[31:20]``, ``pci_clk``, ``pci_cbe_n[3:0]``, ``pci_par``, ``pci_frame_n``, ``pci_irdy_n``, ``pci_trdy_n``
     - VDD, VSS, IOVDD, IOVSS in slots 21 to 24
   * - north
     - ``pci_devsel_n``, ``pci_stop_n``, ``pci_perr_n``, ``pci_rst_n``, ``pci_req_n[1:0]``, ``pci_gnt_n[1:0]``, ``sd_ras_n``, ``sd_cas_n``, ``sd_we_n``, ``sd_ba[1:0]``, ``sd_a[11:2]``
     - VDD, VSS in slots 23, 24
   * - east
     - ``sd_dqm[0]``, ``sd_dq[15:0]``, ``sd_dqm[1]``, ``sd_clk``, ``sd_a[1:0]``
     - VDD, VSS, IOVDD, IOVSS in slots 21 to 24

Every slot with its bond pad centre is listed in ``pinout.rst``, which
``scripts/pinout_table.py`` generates from the pad table. The pad table
itself is written by ``scripts/pad_table.py`` from the final DEF. After a
release run, regenerate the page with the run's name:

.. code-block:: text

   python3 scripts/pinout_table.py build/handoff/zillah_chip.pads.csv \
     --run "the release run of commit COMMIT" --out doc/pinout.rst

.. list-table::
   :header-rows: 1

   * - pad cell
     - pads
     - use
   * - ``sg13g2_IOPadIn``
     - 7
     - ``core_clk``, ``pci_clk``, ``rst_n``, ``pci_rst_n``, ``test_mode``, ``pci_req_n[1:0]``
   * - ``sg13g2_IOPadOut16mA``
     - 22
     - SDRAM clock, command, address and masks, ``pci_gnt_n[1:0]``
   * - ``sg13g2_IOPadInOut16mA``
     - 59
     - PCI address, data and control, ``sd_dq[15:0]``
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - 4 each
     - core supply (1.2 V), one of each on every edge
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - 2 each
     - pad ring supply (3.3 V), one of each on the west and east edges

In the abstract, every signal pin is drawn on Metal5 of its bond pad and
every supply pin on TopMetal2 of its bond pads. The bond pad itself is
drawn on every metal from Metal2 up.

Board
-----

The chip's timing assumes the following board. Every output may see at
most 9.5 pF. The inputs arrive with these transition times, slowest for
setup and fastest for hold, given as 20 to 80% times (as the constraints
state them) and as 10 to 90% times:

.. list-table::
   :header-rows: 1

   * - inputs
     - slowest, 20 to 80% (10 to 90%)
     - fastest, 20 to 80% (10 to 90%)
   * - PCI pins, ``pci_clk`` and the other inputs (``rst_n``, ``pci_rst_n``, ``test_mode``, ``pci_req_n``)
     - 1.98 ns (2.64 ns), 1 V/ns
     - 0.50 ns (0.66 ns), 4 V/ns
   * - SDRAM data ``sd_dq``
     - 1.98 ns (2.64 ns)
     - 0.50 ns (0.66 ns)
   * - ``core_clk``
     - 0.30 ns (0.40 ns)
     - 0.15 ns (0.20 ns)

The core clock's edge matters most. The input pad's falling delay grows
with the edge while its rising delay does not, and the falling-edge
capture registers of the SDRAM read data take the difference as skew, so
drive ``core_clk`` from a clock buffer close to the chip.

The SDRAM is one 128 Mbit x16 device with four banks, run at CAS latency 2
and burst length 8. Tie its CS# low and CKE high. The chip times its SDRAM
pins against ``sd_clk`` at its own pin, with 1 ns of board flight each
way. For commands, address, DQM and write data, route ``sd_clk`` and those
traces to the same length, so that they keep at the SDRAM the relation
they have at the chip (1.5 ns setup and 0.8 ns hold at the SDRAM). For
read data, the chip expects ``sd_dq`` at its pins from 4.5 ns to 8.0 ns
after the ``sd_clk`` edge at its pin, that is 1 ns out on ``sd_clk``, the
device's 2.5 ns hold or 6 ns access time, and 1 ns back on ``sd_dq``. A
longer round trip takes setup margin and a shorter one takes hold margin,
so keep ``sd_clk`` and every ``sd_dq`` trace at 1 ns of flight.

With this board, the release run left the following margins at the pins
(``scripts/report_pad_windows.tcl`` on sign-off's parasitics, functional
mode; setup at the slow corner, hold at the fast one). Hold from the PCI
inputs is the smallest: a board whose PCI edges are faster than 4 V/ns,
or whose ``pci_clk`` arrives later than its data, takes it first.

.. list-table::
   :header-rows: 1

   * - window
     - setup (ns)
     - hold (ns)
   * - ``sd_dq`` into the read capture registers
     - +2.59
     - +2.53
   * - PCI inputs into their pad registers
     - +2.96
     - +0.07
   * - ``pci_par`` into the PERR# registers
     - +2.40
     - +0.36
   * - FRAME#, IRDY#, TRDY#, STOP# into the target and master
     - +0.93
     - +0.37
   * - registers to the PCI outputs
     - +1.24
     - +0.21

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
   * - ``core_clk``
     - 150 MHz (6.667 ns) or 133.33 MHz (7.5 ns), by speed grade, 45 to 55% duty cycle
     - a board oscillator, south slot 0
   * - ``pci_clk``
     - 33.33 MHz (30 ns)
     - the PCI bus clock, west slot 12, asynchronous to ``core_clk``
   * - ``sd_clk``
     - 75 MHz or 66.67 MHz
     - generated in the chip as ``core_clk`` divided by two and driven to the SDRAM from east slot 18

Each domain can be reset alone, and a reset of one leaves the other
running.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - The processor, caches, buffers, scheduler and registers reset. The PCI target retries every access to its windows until the core is out of reset. Posted writes not yet in SDRAM may be lost, whole bytes at a time. The SDRAM is initialised again before its next access.
   * - ``pci_rst_n`` alone
     - The PCI target, master and arbiter reset and every PCI output turns off at once. Posted writes already accepted still reach SDRAM, and the processor keeps running.
   * - both
     - Everything resets at once.

``interface.rst`` gives the full behaviour. A short pulse on either reset
pin is stretched inside the chip until both domains have stopped using the
crossing between them, so both clocks must run while a reset is asserted.

Power the chip up in this order:

1. Bring up VDD (1.2 V) and IOVDD (3.3 V) with ``rst_n`` and
   ``pci_rst_n`` low and ``test_mode`` low. No order between the two
   supplies has been analysed for this chip, so follow the pad cells'
   own rules.
2. Start ``core_clk`` and ``pci_clk``.
3. Release ``pci_rst_n`` and ``rst_n``, in either order.
4. The bridge waits 7,500 SDRAM clocks (100 us at 150 MHz, 112.5 us at
   133 MHz), precharges the SDRAM, refreshes it twice and loads its mode
   register.
5. A PCI master writes the program into SDRAM through the memory window
   and sets CONTROL.RUN, and the processor starts at SDRAM address 0.
   RUN leaves both caches as they are, so to run new code over code that
   has run, end the old program with FENCE.I or reset the core with
   ``rst_n`` before loading.

Test
----

With ``test_mode`` at 1 the PCI pads carry the test functions and every
other PCI output is off. The resets then come straight from their pins.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - clock
     - registers (release run of 2.0 at ``fe744eb``)
   * - 0
     - ``pci_ad[0]``
     - ``pci_ad[8]``
     - ``core_clk``
     - 1,301 (the 16 falling-edge read capture registers first)
   * - 1 to 5
     - ``pci_ad[1]`` to ``pci_ad[5]``
     - ``pci_ad[9]`` to ``pci_ad[13]``
     - ``core_clk``
     - 1,302 (chains 1, 2, 4, 5) and 1,301 (chain 3)
   * - 6, 7
     - ``pci_ad[6]``, ``pci_ad[7]``
     - ``pci_ad[14]``, ``pci_ad[15]``
     - ``pci_clk``
     - 475 and 476

``pci_req_n[0]`` is the scan enable (active high). Shift runs at 25 MHz on
both clocks, so a full load of the longest chains takes 1,302 clocks
(52.1 us). Capture may pulse ``core_clk`` at its functional rate. Compare
the scan outputs only while shifting, at least two core clock periods
after the last capture edge. The chain order is in ``build/pnr/scan_chains.txt``.

The memory test runs March C- on all ten SRAMs. Raise ``pci_req_n[1]`` to
start it. ``pci_gnt_n[0]`` then reads done and ``pci_gnt_n[1]`` fail, each
active high, and you read them at least two core clock periods after they
change. The test took 163.6 us at 133.33 MHz in the chip bench's RTL run
(``runs/signoff.rst``).
In functional mode the same test starts from CONTROL.BIST_START and reports
in STATUS.BIST_DONE and STATUS.BIST_FAIL.

Power
-----

Sign-off's power comes from the workload run of the chip bench (PCI write
bursts into SDRAM while the processor runs a loop inside its data cache),
over the 63.1 us in which the bursts run (158.4 us to 221.5 us, the
window that the run itself prints), in the functional mode at the typical
corner. Glitch power
is left out, since the activity comes from a run without cell delays.

.. list-table::
   :header-rows: 1

   * - part
     - power (release run of ``f972975``)
   * - total
     - 128.22 mW
   * - pads
     - 59.09 mW
   * - registers
     - 27.83 mW
   * - SRAMs
     - 19.63 mW
   * - clock tree
     - 17.12 mW
   * - logic
     - 4.55 mW
   * - leakage, included above
     - 0.14 mW

Static IR drop stays well inside the limits. Sign-off leaves out the pads'
own current and does not analyse IOVDD and IOVSS, which feed no core cell.

.. list-table::
   :header-rows: 1

   * - analysis (release run of ``f972975``)
     - VDD
     - VSS
     - limit
   * - sign-off, at the workload power
     - 0.69% (8.32 mV)
     - 0.53% (6.33 mV)
     - 1.6%
   * - own check, at 1.25 times the workload power
     - 0.89% (10.62 mV)
     - 0.68% (8.10 mV)
     - 2%

The core is larger than the logic needs because the pad ring sets the
die. Every row gap that takes one holds a decap cell: 152,746
``sg13g2_decap_8`` and 13,482 ``sg13g2_decap_4``, about 2.3 mm2 of the
4.0 mm2 core.

ECOs
----

Spare groups lie on a 150 um grid over the core, moved to the nearest free
row where a grid point falls on an SRAM, with more groups along the SRAM
channels and the pad bands, so that no cell is more than 150 um
(Manhattan) from a group. The release run of ``f972975`` has 331 groups,
3.60% of the 55,137 functional cells, and its farthest cell lies 140.4 um
from a group. ``zillah_chip.spares.csv`` gives each group's place, cells, tie
cells and tied inputs, and ``zillah_chip.spares.png`` shows them over the
die with the SRAMs.

Each group holds two ``sg13g2_nand2_1``, one ``sg13g2_nor2_1``, one
``sg13g2_inv_1``, one ``sg13g2_mux2_1`` and one ``sg13g2_dfrbpq_1``, and
two ``sg13g2_tielo`` cells. One tie cell holds the gates' inputs low and
the other the multiplexer's and the flop's, the flop's clock and reset
included.

A metal-only change takes the nearest group's cells: it disconnects their
inputs from the tie net, connects them to the new logic, and reroutes only
the nets that it touched, so that every base layer stays as it is. A spare
flop that is put to use needs a clock, which must come from a nearby leaf
of the clock tree and be timed again.

Release 1.1 is such a change (``eco/perr/README.rst`` in commit ``2a2903b``). It used 14 spare
gates from 13 groups and no flop, listed in ``zillah_chip.spares_used.csv``
with their places and functions, and the spare map of 1.1 marks them. The
rest leave 3.58% of the 55,151 functional cells as spares, with every cell
within 140.4 um of a group that still has an unused gate. A later stepping
must start from the 1.1 layout and its list, so that it does not take a
used cell again.

Steppings
---------

Release 1.1 is a metal-only stepping of release 1.0. Its cells, their
places, the pads and pins, and every layer below Metal1 are those of 1.0,
so it needs new masks for nine metal and via layers alone, as the
per-layer comparison of the two GDS files found. ``make signoff-eco`` at
commit ``2a2903b`` built it, and ``runs/release_1.1.rst``
records its run and the checksum of every hand-off file, which lie in
``build/eco_perr/handoff/`` with the same items as 1.0's and two more:
``zillah_chip.masks.csv``, the layers that differ from 1.0, and
``zillah_chip.spares_used.csv``, the spare cells that the stepping used.

.. list-table::
   :header-rows: 1

   * - stepping
     - ID register
     - PERR# from the target of a bridge write
     - masks
   * - 1.0
     - 0x5A48_0001
     - ignored
     - full set
   * - 1.1
     - 0x5A48_0002
     - sets STATUS.PARITY_ERROR
     - Metal1 to Metal5 and Via1 to Via4, nine masks

For the board nothing changes: the pins, pads, pad windows and load are
those of 1.0, and PERR# keeps its pull-up. PERR# from another agent now
reaches logic in the core for the bridge's own writes. Its window at the
pin is the PCI input window, met with +2.24 ns of setup at the slow corner
and +0.35 ns of hold at the fast corner on sign-off's extraction of the
1.1 release run (``runs/pnr/pad_windows.rst``).

For software the ID tells the steppings apart. Bits [31:16] of ID hold
0x5A48, and bits [15:0] the release. On 1.1, STATUS.PARITY_ERROR also
records PERR# that the target of a processor store to PCI space asserts
two clocks after the data phase. Since such stores are posted, STATUS is
the only place where the error shows, so poll and clear it after a batch
of stores when you need to know that they arrived intact. The events that
set the bit are listed with the register in ``interface.rst``.

Speed grades
------------

Release 2.0 is one new layout with the function of 1.1 and the mends
below, signed off as two speed grades. The grade is set by the clock that
the board gives ``core_clk``, not by the chip: ID reads 0x5A48_0002 at both
grades, as on 1.1, so the ID does not tell 2.0 from 1.1. Pins, pads, the
timing budgets at the pins and the board load are those of 1.0.

.. list-table:: What 2.0 does where 1.1 did not
   :header-rows: 1

   * - case
     - 2.0
   * - ``pci_rst_n`` or ``rst_n`` pulses with posted writes in the crossing
     - each posted byte reaches SDRAM once, the registers and the next reads are right, and a delayed read pending at a core reset completes
   * - short ``pci_rst_n`` pulse
     - the PCI outputs stay off until the PCI logic has been reset, and STATUS.PARITY_ERROR is not set by the reset
   * - processor byte or halfword I/O access
     - AD[1:0] names the lowest enabled byte
   * - end of the bridge's own PCI cycle
     - AD, C/BE# and IRDY# are released with a turnaround clock
   * - fast back-to-back write into the chip
     - claimed like any other
   * - posted write into the lines of a pending delayed read
     - the read ends before the written line
   * - SD_TIMING with tRAS shorter than tRCD
     - every access completes
   * - ``rdinstret``
     - counts every earlier instruction
   * - core reset
     - ``sd_clk`` ends its high phase before it stops

.. list-table::
   :header-rows: 1

   * - clock
     - 150 MHz grade
     - 133 MHz grade
   * - ``core_clk``
     - 150 MHz (6.667 ns)
     - 133.33 MHz (7.5 ns)
   * - ``sd_clk``
     - 75 MHz (13.334 ns)
     - 66.67 MHz (15 ns)
   * - ``pci_clk``
     - 33.33 MHz (30 ns)
     - 33.33 MHz (30 ns)
   * - sign-off configuration
     - ``signoff/zillah_chip_150.toml``
     - ``signoff/zillah_chip.toml``

Scan shift runs at 40 ns on both clock pins at either grade, and capture
may pulse ``core_clk`` at the grade's period.

At either grade the duty cycle of ``core_clk`` at the pin must lie
between 45% and 55%, with the edges given under Board. The SDRAM read
data is captured on the falling core edge, and the chip is timed with that
edge anywhere in this range. A clock outside it takes the read window's
setup or hold margin first.

Reset and power-up
~~~~~~~~~~~~~~~~~~

After ``rst_n`` falls, a new SDRAM command can still start for five core
clocks (33.3 ns at 150 MHz, 37.5 ns at 133 MHz), and later only the second
burst of a line whose first burst was already issued. The SDRAM samples
each command one core clock after it starts.

After reset the bridge waits 7,500 SDRAM clocks before it precharges the
SDRAM, refreshes it twice and loads its mode register. That is 100 us at
150 MHz and 112.5 us at 133 MHz. Release 1.1 waited 6,667 clocks, which is
only 88.9 us at 75 MHz, so at 133 MHz the SDRAM is now ready 12.5 us later
than on 1.1. This is the one intended change of function in 2.0.

Three faults that the chip testbench found at 6.667 ns are also mended,
and none changes what a correct host sees. A ``rst_n`` pulse shorter than
a core clock is now caught, where 1.1 could miss it, the core's side of
the crossing FIFOs stays cleared until the PCI side's clear has reached
it, and a change of SD_TIMING.t_wr now holds for a write burst already on
the bus.

SDRAM part
~~~~~~~~~~

The SDRAM runs at CAS latency 2 at either grade, so the part must support
CAS latency 2 at 75 MHz with the access time and output hold given under
Board. The reset values of SD_TIMING (0x0522_5322) and SD_REFRESH
(0x0000_0409) give these figures:

.. list-table::
   :header-rows: 1

   * - field
     - reset value (SDRAM clocks)
     - at 75 MHz
     - at 66.67 MHz
   * - tRCD, tRP, tWR, tRRD
     - 2
     - 26.7 ns
     - 30 ns
   * - tRAS
     - 3
     - 40 ns
     - 45 ns
   * - tRC, tRFC
     - 5
     - 66.7 ns
     - 75 ns
   * - refresh interval (SD_REFRESH.t_refi)
     - 1,033
     - 13.8 us
     - 15.5 us

A 143 MHz-class part, whose tRAS is at most 40 ns, runs on these values at
either grade, and you need not write SD_TIMING.

A PC133 part needs 44 to 45 ns of tRAS, which three clocks at 75 MHz do
not give. With such a part the host must write SD_TIMING through the
register window (PCI 0x0100_0020) before the first memory access, and
the value below serves at both grades:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - clocks
     - at 75 MHz
     - at 66.67 MHz
     - typical PC133 figure
   * - tRCD
     - [3:0]
     - 2
     - 26.7 ns
     - 30 ns
     - 20 ns
   * - tRP
     - [7:4]
     - 2
     - 26.7 ns
     - 30 ns
     - 20 ns
   * - tRAS
     - [11:8]
     - 4
     - 53.3 ns
     - 60 ns
     - 44 to 45 ns
   * - tRC
     - [15:12]
     - 6
     - 80 ns
     - 90 ns
     - about 66 ns
   * - tWR
     - [19:16]
     - 2
     - 26.7 ns
     - 30 ns
     - 15 ns
   * - tRRD
     - [23:20]
     - 2
     - 26.7 ns
     - 30 ns
     - 15 ns
   * - tRFC
     - [27:24]
     - 6
     - 80 ns
     - 90 ns
     - about 66 ns

Write 0x0622_6422. tRAS of four clocks costs no bandwidth, because a
row is open for at least tRCD and a burst of eight before it is
precharged, also ahead of a refresh, so the field never binds at this
value. Five clocks of tRC and tRFC give 66.7 ns at 75 MHz,
within 1 ns of a typical PC133 figure, so the value takes six. tRC then
costs nothing, since tRAS and tRP already keep activates to one bank six
clocks apart, and tRFC costs one SDRAM clock a refresh, under 0.1% of the
bus. The other fields keep their reset values, which meet the part at
both grades, and so does the refresh interval: 4,096 rows in 64 ms need
one refresh every 15.6 us.

Open items
----------

Release 2.0 ended with SIGNOFF PASS at both grades (30 checks each;
frozen, rebuilt, levels and record do not apply) and with SIGNOFF PASS
under ``--release`` (31 checks each), no sign-off check is pending
(``signoff/pending`` holds the project's own open items below), and every
own check passed (``runs/release_2.0.rst``). What the verdicts leave out:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - why
   * - the buffer manager in the mutant draw
     - left out of sign-off's draw; four planted faults stand in, each caught by the bench
     - tool: the mutant harness reads one store of that module wrongly, so every run fails with no mutant on (ten trials)
   * - mutant survivors
     - 27 of 30 caught (26 needed), 18 of 20 in control logic (14 needed)
     - 2 and 20 as in 1.0; 12 acknowledges a PCI stop after two quiet clocks instead of four, which no chip-level run tells apart and the unit bench ``clock_reset_tb`` catches; control survivors 99 and 101 are caught by ``pci_target_tb`` and ``dcache_tb`` (``runs/verify/mutants.rst``)
   * - a second short ``rst_n`` pulse
     - ignored when it starts within about 13 core clocks (up to 16 with late synchronizers) after the core leaves the reset of the first
     - the core's phase machine takes a pulse only while it sees no acknowledge of the PCI side, and the core side has no register that holds a pulse for it; found by analysis and by a simulation outside the committed benches after the mends, not mended
   * - scheduler stall with a forced state
     - the bank's precharge held until a forced refresh, about 65 us
     - seen only with a state forced in simulation (a refill hit blocked behind a younger write to its line), not reached otherwise; not changed
   * - refreshes owed at a short SD_REFRESH.t_refi
     - six below 20 + tWR + tRP SDRAM clocks (at SD_TIMING 0x0626_6462 and t_refi 24)
     - a forced refresh waits for the line in flight, with its tWR and the precharge's tRP; the interface gives the bound
   * - pad windows on the flow's own extraction
     - about 0.5 ns worse than on sign-off's
     - cause not traced; the windows are judged on sign-off's parasitics
   * - the kit's extra DRC rules
     - not run
     - left out by sign-off's configuration for a design of this size
   * - order of VDD and IOVDD at power-up
     - not analysed
     - follow the pad cells' own rules
   * - SDRAM paths in the timing views
     - more pessimistic than flat timing
     - ``sd_clk`` is generated on the chip's own output pin; time the SDRAM interface on the flat netlist with the SPEF when it must be exact
   * - glitch power
     - not in the 140.8 mW (150 MHz) and 130.7 mW (133 MHz)
     - the workload's activity comes from a run without cell delays

Checking the hand-off
---------------------

``make handoff`` reads every view back with a tool other than the one that
wrote it, and ``make handoff-bad-inputs`` shows each read-back failing on
a spoiled copy of its item.

.. list-table::
   :header-rows: 1

   * - item
     - read-back
   * - pad table
     - ``scripts/pad_table.py`` checks it against the final DEF: every pad instance once, every signal port on exactly one pad, every bond pad inside the die.
   * - abstract
     - ``scripts/check_lef_pins.tcl`` reads the LEF in OpenROAD and finds every pin shape on a bond pad of its net in the pad table, and a pin on every bond pad.
   * - timing views
     - ``scripts/check_liberty.py`` times PCI port paths in OpenSTA through each view and on the flat routed netlist with that corner's parasitics. The slack must agree within 50 ps, which is under 1% of the PCI budgets and covers the view's interpolation between its load and slew points.
   * - parasitics
     - ``scripts/check_spef.tcl`` annotates the netlist in OpenSTA. The only drivers left without parasitics are those on port nets, which join a pad to its bond pad by special wiring, and outputs with no load (the spare cells and the unused PERR# receiver).
   * - netlist
     - ``scripts/check_netlist.py`` compares its SHA-256 with the netlist that sign-off's equivalence check read, and the DEF with the one that the run judged.
   * - constraints
     - ``scripts/check_sdc.py`` reads each grade's entry files on the netlist in OpenSTA, which must take every line without a warning, compares the shared mode files with those that the grade's run judged, and compares the constraints as read with the run's own record of them at every corner. Sign-off records the mode files alone, so the common file is read but not compared. At 6.667 ns the timer may warn that core_clk and pci_clk have no common period (STA-1010); the check accepts that warning only where the crossing is bounded in both directions, and says so.
   * - parasitics of the two runs
     - Both runs extract the same layout, and their SPEF files must be the same but for the date line.
   * - GDS
     - ``scripts/check_gds.py`` compares its SHA-256 with each run's record, and reads it in KLayout: one top cell on the die, with seal ring and fill.

The timing views were written in the functional mode, one corner a
session. Paths between the SDRAM pins and ``sd_clk``, which the chip
generates on its own output pin, come out of the views 0.06 ns to 0.17 ns
more pessimistic than flat timing at the three corners, so they are
reported and not held to the 50 ps. Time the SDRAM interface on the flat
netlist with the SPEF when you need it exact. Each view declares IOVDD at
the core voltage of its corner, and you should take the pad ring's
supply from the corner names above instead.

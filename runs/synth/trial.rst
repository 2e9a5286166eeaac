Trial synthesis of the full chip
================================

The first synthesis with every unit in the core ran on commit ``846998a``
with ``rtl/sdram_sched.sv`` as it stood in the working tree (not yet
committed, sha256 ``1d1e572bf2189a92``), at the slow corner with the func
constraints, four threads and the register policy ``keep``. The queue depth
was then set to 4 and 12 in copies of ``zillah_pkg.sv``, with nothing else
changed.

The chip comes out at 42,029 standard cells at the planned depth of 8, about
40% above the 30,000 that the plan expects before scan. The queue costs about
550 cells an entry (the plan assumed 300), so the depth that comes nearest
31,000 is 4, at 39,896 cells, still 8,900 over. Neither logic was padded nor
cut to move the figure. The area matches the plan even so: standard cells
and SRAMs take 1.40 mm2, against the plan's 1.4 mm2, because the cells are
smaller on average than assumed.

.. list-table:: Standard cells by unit at a queue depth of 8 (pads and SRAMs aside)
   :header-rows: 1

   * - unit
     - plan
     - cells
     - flops
     - buffers
     - inverters
   * - ``cpu_pipeline``
     - 9,000
     - 7,602
     - 1,717
     - 507
     - 672
   * - ``icache``
     - 1,500
     - 2,167
     - 481
     - 197
     - 446
   * - ``dcache``
     - 3,000
     - 6,904
     - 1,357
     - 466
     - 1,147
   * - ``xbar``
     - 1,200
     - 1,146
     - 283
     - 92
     - 236
   * - ``cfg_regs``
     - 800
     - 608
     - 150
     - 33
     - 126
   * - ``bufmgr``
     - 3,000
     - 8,928
     - 1,613
     - 685
     - 1,311
   * - ``sdram_sched``
     - 4,000
     - 4,931
     - 728
     - 104
     - 775
   * - ``sdram_io``
     - 700
     - 2,055
     - 795
     - 168
     - 224
   * - ``pci_target``
     - 1,400
     - 321
     - 109
     - 10
     - 13
   * - ``pci_master``
     - 900
     - 109
     - 42
     - 5
     - 1
   * - ``pci_arbiter``
     - 200
     - 21
     - 6
     - 0
     - 1
   * - ``pci_io``
     - 1,000
     - 621
     - 131
     - 52
     - 34
   * - ``pci_cdc``
     - 1,500
     - 3,571
     - 998
     - 304
     - 577
   * - ``mbist``
     - 1,500
     - 903
     - 198
     - 75
     - 65
   * - ``clock_reset``
     - 300
     - 65
     - 34
     - 0
     - 2
   * - core glue and pad ring
     -
     - 2,077
     - 0
     - 213
     - 416
   * - total
     - 30,000
     - 42,029
     - 8,642
     - 2,911
     - 6,046

Logic across unit borders is optimized together and counted in the unit
whose module holds it, so the glue row holds what synthesis drew out of the
units. The totals include the two tie cells and 2,911 buffers.

.. list-table:: Queue depth
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - ``sdram_sched`` cells
     - chip cells
     - cells and SRAMs (um2)
     - worst slack (ns)
   * - 4
     - 2,884
     - 39,896
     - 1,373,039
     - -3.01
   * - 8
     - 4,931
     - 42,029
     - 1,401,893
     - -3.02
   * - 12
     - 7,416
     - 44,333
     - 1,438,948
     - -3.02

Slack is the synthesis report's, with ideal clocks and wires by fan-out. Per
clock at a depth of 8:

.. code-block:: text

   core_clk registers -1.292 at u_core/u_bufmgr/g_pending[6].entry[5]$_DFFE_PP_/D
   pci_clk registers -3.016 at u_core/u_pci_io/perr_oe_q$_DFF_PP0_/D
   pci_clk ports -3.016 at pci_par
   sd_clk ports 0.808 at sd_dq[0]

The synthesis estimate meets ``core_clk``; the ``pci_clk`` miss is the pad
input path of the pad input record. The netlist proves equivalent to the RTL,
and the early sign-off run on it passes its constraint checks. The unit
counts moved by up to 2,200 cells between runs an hour apart as the RTL
changed (``bufmgr`` went from 11,193 to 8,928), so the figures stand for this
commit only. The scan structure check fails on this RTL (scan structure
record), and ``QUEUE_DEPTH`` is still 8 in the package.

Committed RTL
-------------

Once ``sdram_sched`` was committed, the same run on a clean export of commit
``41f0049`` gave 42,689 cells at a depth of 8 and 40,763 at a depth of 4. The
netlist proves equivalent to the RTL, the early sign-off run passes its four
checks on it, and all 100 pads and 117 clock gates of the RTL are in it.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - ``sdram_sched`` cells
     - chip cells
     - cells and SRAMs (um2)
     - worst slack (ns)
   * - 4
     - 2,926
     - 40,763
     - 1,381,217
     - -3.06
   * - 8
     - 5,003
     - 42,689
     - 1,408,338
     - -3.02

.. code-block:: text

   core_clk registers -0.934 at u_core/u_cpu/m1_result[17]$_DFF_P_/D
   pci_clk registers -3.015 at u_core/u_pci_io/perr_oe_q$_DFF_PP0_/D
   sd_clk ports 0.808 at sd_dq[1]

A depth of 4 still comes nearest 31,000, 9,800 cells over it.

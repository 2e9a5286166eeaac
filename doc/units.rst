Unit interfaces
===============

This page defines the signals between the units of ``zillah_core``. The
types are in ``rtl/zillah_pkg.sv`` and the nets are declared at the top of
``rtl/zillah_core.sv``. Every signal is on ``core_clk`` unless it starts
with ``pci_``, which puts it on ``pci_clk``.

A valid and ready pair transfers one item at each rising edge where both
are high. A ready may depend on valid, and a valid never waits for ready.
A pulse is high for exactly one cycle. Addresses called ``line`` are
byte addresses ``[23:5]`` in the 16 MB SDRAM space, and a word index
``[2:0]`` selects one of the eight 32-bit words of a line.

Clocks, resets and the PCI crossing
-----------------------------------

``clock_reset`` and ``pci_cdc`` stand between the two clock domains.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``core_rst_n``
     - ``clock_reset``
     - reset of every core register, released synchronously to ``core_clk``
   * - ``pci_logic_rst_n``
     - ``clock_reset``
     - reset of every PCI register except the output enables
   * - ``pci_pad_rst_n``
     - ``clock_reset``
     - asserted by the ``pci_rst_n`` pin at once, which turns off the PCI output enables, and released one PCI clock after ``pci_logic_rst_n``
   * - ``core_fifo_clear``, ``pci_fifo_clear``
     - ``clock_reset``
     - synchronous clear of the crossing FIFOs on each side
   * - ``core_down``
     - ``clock_reset``
     - PCI domain level, high while the core is in reset or about to enter it; the PCI target then retries every access
   * - ``pci_down``
     - ``clock_reset``
     - core domain level, high while the PCI domain is in reset or about to enter it
   * - ``pci_in_push``, ``pci_in_msg``
     - PCI units
     - one ``in_msg_t`` into the inbound FIFO; allowed only while ``pci_in_free`` is above zero
   * - ``pci_in_free``
     - ``pci_cdc``
     - free inbound entries as seen from the PCI side, never more than the truth
   * - ``pci_rd_valid``, ``pci_rd_msg``, ``pci_rd_pop``
     - ``pci_cdc``
     - head of the read data FIFO (show-ahead); ``pci_rd_pop`` removes it
   * - ``pci_pm_valid``, ``pci_pm_msg``, ``pci_pm_pop``
     - ``pci_cdc``
     - head of the processor request FIFO (two entries) for the PCI master
   * - ``pci_evt_parity``, ``pci_evt_discard``
     - PCI units
     - pulses: address parity error, delayed read discarded
   * - ``in_valid``, ``in_msg``, ``in_pop``
     - ``pci_cdc``
     - head of the inbound FIFO on the core side (show-ahead)
   * - ``rd_push``, ``rd_msg``, ``rd_ready``
     - ``bufmgr``
     - read data for the PCI target; ``rd_ready`` means one entry is free
   * - ``pm_push``, ``pm_msg``, ``pm_ready``
     - ``xbar``
     - processor request to the PCI master
   * - ``evt_parity``, ``evt_discard``
     - ``pci_cdc``
     - the PCI pulses, one core pulse each

The inbound FIFO carries every PCI message to the core in bus order, so
that no later message passes an earlier posted write.

.. list-table::
   :header-rows: 1

   * - ``in_msg.kind``
     - sent by
     - fields
   * - ``IN_MEM_WRITE``
     - target
     - one data phase: ``addr`` (word in the memory window), ``byte_en`` (active high, may be zero), ``data``; ``last`` on the final phase of the transaction
   * - ``IN_REG_WRITE``
     - target
     - one data phase to the register window: ``addr[11:2]``, ``byte_en``, ``data``
   * - ``IN_MEM_READ``
     - target
     - a delayed read: start word ``addr``, ``byte_en``, and ``data[0]`` set for Memory Read Multiple, whose stream continues past its first line
   * - ``IN_REG_READ``
     - target
     - a delayed read of one register, ``addr[11:2]``
   * - ``IN_READ_RELEASE``
     - target
     - the delayed read has ended (disconnect or discard) before its last word was taken
   * - ``IN_MASTER_DONE``
     - master
     - end of every processor access to PCI: ``last`` set for a read, with its ``data``, and clear for a write; ``error`` on master or target abort

For each ``IN_MEM_READ`` or ``IN_REG_READ``, ``bufmgr`` pushes one stream
of ``rd_msg_t`` words that ends with ``last``. A register read streams one
word, and a memory read without ``data[0]`` runs from the start word to the
end of its line. With ``data[0]`` the stream runs on, line after line, until
the last line of the memory window or a cut. ``bufmgr`` holds at most
``STREAM_LINES`` (2) buffer lines for it, allocates, snoops and queues the
next line once a line's last word is read from its bank, and allocates in
turn with the posted lines, so that a line allocated after a posted line is
queued after it. Each word is read from its bank as soon as its fill has
written it. A posted line that is queued after a line of the stream
that the stream has not reached cuts the stream: its last word is then the
last word of the line before, and the lines from the cut on are dropped,
or freed after their fill when already queued.

When an ``IN_READ_RELEASE`` arrives before the last word, ``bufmgr`` ends
the stream as soon as it can with a word marked ``last`` (its data is not
used) and drops its lines in the same way. The target sends
``IN_READ_RELEASE`` only when it has not yet popped ``last``, and after it,
pops and drops words up to and including ``last``. The next
``IN_MEM_READ`` or ``IN_REG_READ`` may follow the release while those words
are still being dropped, because its stream starts only after the old one's
``last``. The target counts the released streams whose ``last`` has not
passed, drops words until the count is zero, and sends no new read while
two are counted. The target pops up to two words ahead into holding registers beside the AD
register, and a word held there counts as popped.

Processor and caches
--------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``cpu_run``
     - ``cfg_regs``
     - level; while low the pipeline is held in reset (the caches are not, and keep answering snoops)
   * - ``cpu_halted``
     - ``cpu_pipeline``
     - level, set by ECALL or EBREAK, cleared by the pipeline reset
   * - ``ic_miss_*``, ``dc_miss_*``
     - caches
     - refill request with ``line`` and critical ``word``; ready when ``xbar`` has put it into the scheduler queue
   * - ``refill_valid``, ``refill_dcache``, ``refill_word``, ``refill_data``
     - ``sdram_io``
     - one refill word per pulse, with no back-pressure. Eight per refill: the critical word, the rest of its 16-byte half in wrap order, then the other half in the same wrap order (critical word 6 gives 6, 7, 4, 5, 2, 3, 0, 1)
   * - ``io_valid``, ``io_write``, ``io_addr``, ``io_wdata``, ``io_byte_en``, ``io_ready``
     - ``dcache``
     - uncached access outside SDRAM, one at a time
   * - ``io_rvalid``, ``io_rdata``, ``io_error``
     - ``xbar``
     - exactly one response pulse for each accepted access, writes included
   * - ``snoop_valid``, ``snoop_line``, ``snoop_write``, ``snoop_buf_line``, ``snoop_ready``
     - ``bufmgr``
     - snoop for a posted line (``snoop_write`` high) or a read line; ready when the data cache has compared it
   * - ``snoop_done``, ``snoop_dirty``
     - ``dcache``
     - pulse once the action is complete; ``snoop_dirty`` when the line was dirty and its data has been written into ``snoop_buf_line``
   * - ``snoop_release``
     - ``bufmgr``
     - pulse once the posted line, or the copy-back of a dirty read, is in the scheduler queue
   * - ``cb_alloc_valid``, ``cb_alloc_ready``, ``cb_alloc_line``
     - ``dcache``, ``bufmgr``
     - request for a copy-back buffer line; ``cb_alloc_line`` is valid in the ready cycle
   * - ``cb_queue_valid``, ``cb_queue_addr``, ``cb_queue_buf``, ``cb_queue_ready``
     - ``dcache``
     - queue the filled copy-back line as an SDRAM write, behind every earlier request of ``bufmgr``
   * - ``pb_valid``, ``pb_line``, ``pb_word``, ``pb_data``, ``pb_byte_en``, ``pb_merge``, ``pb_ready``
     - ``dcache``
     - word write into a buffer line through the processor port. With ``pb_merge`` only the bytes that PCI did not write are taken, and the whole line then counts as written

From ``snoop_ready`` to ``snoop_release`` the data cache stalls every
processor access to ``snoop_line``, refills included. For a PCI write the
data cache copies a dirty line with ``pb_merge`` high and invalidates it;
a clean line is invalidated. For a PCI read a dirty line is copied in full,
stays valid and becomes clean, and ``bufmgr`` queues the read line as a
copy-back instead of reading SDRAM. ``bufmgr`` keeps one buffer line that
only ``cb_alloc`` can take, and the data cache requests a refill only
after its dirty victim has a copy-back line.

Crossbar, configuration and buffer manager
------------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``sq_valid``, ``sq_req``, ``sq_ready``
     - ``xbar``
     - one ``sched_req_t`` into the scheduler queue, in arrival order: refills from the caches and lines from ``bufmgr``
   * - ``sd_timing``
     - ``cfg_regs``
     - SDRAM timing registers, which take effect for later commands
   * - ``bist_reg_start``
     - ``cfg_regs``
     - pulse that starts the memory test in functional mode
   * - ``bist_done``, ``bist_fail``
     - ``mbist``
     - levels, read in the status register and driven on the PCI pads in test mode

A scheduler request for a cache has ``to_cache`` set, ``dcache`` naming
the cache and ``word`` the critical word. A request for a buffer line has
``to_cache`` clear, ``buf_line`` and ``write``.

SDRAM scheduler and pads
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``sb_fetch_valid``, ``sb_fetch_line``, ``sb_fetch_ready``
     - ``sdram_io``
     - request for the eight words and byte masks of a write line
   * - ``sb_word_valid``, ``sb_word_index``, ``sb_word_data``, ``sb_word_byte_en``
     - ``bufmgr``
     - the fetched words, each exactly once in any order, with no back-pressure; the next fetch is taken only after the eighth word
   * - ``sb_fill_valid``, ``sb_fill_line``, ``sb_fill_word``, ``sb_fill_data``, ``sb_fill_ready``
     - ``sdram_io``
     - word writes from SDRAM reads into a buffer line

``bufmgr`` counts the words of each fetch and fill, and releases the
line's user after the eighth.

PCI units
---------

``pci_io`` holds the pad registers. The PCI units push inbound messages
(the target's and the master's through one mux), pop read data and
processor requests, and drive the test functions of the PCI pads while
``test_mode`` is high.

.. list-table::
   :header-rows: 1

   * - pad
     - test use
   * - ``pci_ad[7:0]``
     - ``scan_in[7:0]``
   * - ``pci_ad[15:8]``
     - ``scan_out[7:0]``, driven
   * - ``pci_req_n[0]``
     - ``scan_en``
   * - ``pci_req_n[1]``
     - ``bist_pin_start``
   * - ``pci_gnt_n[0]``, ``pci_gnt_n[1]``
     - ``bist_done``, ``bist_fail``

Memory test
-----------

``mbist`` drives ``bist_cmd`` to every SRAM wrapper and reads each one's
registered output, which comes two cycles after the command.

.. list-table::
   :header-rows: 1

   * - ``bist_cmd.select`` bit
     - SRAM
     - output
   * - 0, 1, 2
     - ``u_icache/u_way0``, ``u_way1``, ``u_tags``
     - ``ic_bist_dout[0..2]``
   * - 3, 4, 5
     - ``u_dcache/u_way0``, ``u_way1``, ``u_tags``
     - ``dc_bist_dout[0..2]``
   * - 6 to 9
     - ``u_bufmgr/u_bank0`` to ``u_bank3``
     - ``bank_bist_dout[0..3]``, low 32 bits of ``din``

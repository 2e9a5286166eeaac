--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -227,6 +227,15 @@
 within five clocks ends in master abort. A master or target abort returns
 all ones to a read and sets STATUS.MASTER_ABORT. A retry repeats the cycle.
 
+The target of a write reports bad data parity on PERR# two clocks after
+the data phase (PCI Local Bus Specification, revision 2.3, section
+3.7.4.1). From release 1.1 the bridge records it. When a data phase of a
+write that the bridge masters completes at clock edge k, without retry or
+abort, PERR# sampled asserted at edge k+2 sets STATUS.PARITY_ERROR. PERR#
+that is asserted earlier and held through edge k+2 counts. PERR# at any
+other edge, after a read, or during a retried or aborted write sets
+nothing. Release 1.0 ignores PERR# from other agents.
+
 The arbiter grants the bus round robin among the bridge and the two
 external masters on ``pci_req_n[1:0]`` and ``pci_gnt_n[1:0]``. With no
 request it parks the bus on the bridge, which then drives AD, C/BE# and
@@ -283,8 +292,8 @@
    * - 0x000
      - ID
      - read only
-     - 0x5A48_0001
-     -
+     - 0x5A48_0002
+     - bits [31:16] 0x5A48 name the design, bits [15:0] the release (0x0001 for 1.0, 0x0002 for 1.1)
    * - 0x004
      - CONTROL
      - read, write
@@ -323,6 +332,18 @@
 
 Timing registers take effect for commands issued after the write.
 
+STATUS.PARITY_ERROR is set by each of these, and stays set until software
+writes 1 to it:
+
+- an address phase of another master with bad parity,
+- a data phase with bad parity that the bridge receives and answers with
+  PERR# (a write into the bridge or the data of a read that it masters),
+- from release 1.1, PERR# from the target of a write that the bridge
+  masters, as given under PCI master and arbiter.
+
+A set and a clear in the same clock leave the bit set. A reset of either
+domain alone sets nothing.
+
 Processor
 ---------
 

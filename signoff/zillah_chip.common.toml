# Zillah-HBMC sign-off, the layout and checks of both speed grades

# The routing rule check of the whole chip ran past its 30 minutes
patience = 3

[files]
synth = "build/synth/zillah_chip.v"
def = "build/pnr/zillah_chip.def"
gds = "build/pnr/zillah_chip.gds"

# The pad ring's views join the kit's cells, technology first
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl",
]

# Each corner adds the pad views of its own supply and temperature
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The kit's extra rules are left out, as a release of over 10,000 cells does
[decks]
extra_rules = false

# Power of the posted write bursts while the copy loop runs, the workload
# that the IR limit names, without the run's set-up and idle tail
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/models/sram_macros.v"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = "tb/models/sram_macros.v"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/models/sram_macros.v"

[[timing.macro_pin]]
name = ["*/pad"]
reason = "The board's 9.5 pF on each pad's outside pin is above the pads' Liberty max_capacitance, while their delay tables reach 10 pF"

[[inserted]]
hold = { test_mode = 0 }
stage = "layout"
reason = "Layout swaps the flops for scan flops after the floorplan and stitches eight chains through the PCI pads after the first placement; out of test mode the scan enable is low and the pads carry PCI"

# PCI crossing FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pci_cdc.event_toggle", "u_core.u_pci_cdc.u_*.read_gray", "u_core.u_pci_cdc.u_*.write_gray"]
reason = "Gray-coded FIFO pointers and the event toggle, each bit into a sync_2ff of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pci_cdc.u_*.storage"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed and held until the synchronized read pointer frees them"

# Reset handshake between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.core_stop", "u_core.u_clock_reset.core_ack_q", "u_core.u_clock_reset.pci_stop", "u_core.u_clock_reset.pci_ack_q"]
reason = "The registered stop and acknowledge levels of the reset handshake, each into a sync_2ff of the other domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "pci_rst_n"]
reason = "Each reset pin is sampled by a sync_2ff of the other domain, rst_n in its own through the catch register that it clears; pci_rst_n clears the two-stage pad reset chain, which clears the pad registers and the PCI side's request to its phase machine"

# BIST start in test modes
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["pci_req_n[1]"]
to = ["u_core.u_pci_io.bus_req_n"]
reason = "In test modes the pad is the tester's BIST start, which mbist synchronizes; the PCI request register also samples it, but only the arbiter reads that register and the test multiplexers keep its grants off the pads"

# Scan outputs looping back in capture
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_core.*"]
to = ["u_core.u_pci_io.bus_ad"]
reason = "In test mode the last registers of the core scan chains drive pci_ad[13:8], and each pad's receiver returns that value into the PCI input register of its bit. Those registers hold no function in test mode, and the tester pulses one clock at a time in capture, so the value they take is stable"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from the falling-edge capture registers to rising-edge flops, so that shift holds for half a cycle"

# Mutant harness
[[mutants.keep]]
module = "bufmgr"
reason = "tool: the harness writes the variable part-select store into the posted line mask (cur_mask, indexed by the word address) as a part-select with a negative base, which Verilator reads as zeros, so every run fails with no mutant on (seen in five trials, the last four with signoff 1.6d; in the latest, with this entry taken out, the run with no mutant on failed the workload bench: the processor did not reach step 1); kept as written until the harness writes it correctly"

# Faults in the buffer manager, which the mutant draw leaves out
# posted line byte mask
[[fault]]
patch = "tests/cases/bufmgr_mask_byte_lost.patch"
fails = "bench"

# line release
[[fault]]
patch = "tests/cases/bufmgr_read_line_freed_early.patch"
fails = "bench"

# bank rotation
[[fault]]
patch = "tests/cases/bufmgr_cpu_wrong_bank.patch"
fails = "bench"

# copy-back reservation
[[fault]]
patch = "tests/cases/bufmgr_reserve_to_posted.patch"
fails = "bench"

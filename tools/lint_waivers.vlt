`verilator_config
// Lint waivers of both releases

// Each waiver gives -lines as well as -match, because poppy verilate 0.15.0
// reads -match but does not narrow by it. A warning that moves to another
// line is then no longer waived and fails the lint.

// The RTL sets no time unit and takes 1ns/1ps from the build (--timescale), while the kit's models set their own
lint_off -rule TIMESCALEMOD -file "rtl/zillah_pkg.sv" -lines 3

// bist_cmd is one command broadcast to all ten SRAMs; the instruction cache uses only its own three selects
lint_off -rule UNUSEDSIGNAL -file "rtl/icache.sv" -lines 31 -match "*bist_cmd*"

// bist_cmd is one command broadcast to all ten SRAMs; the data cache uses only its own three selects
lint_off -rule UNUSEDSIGNAL -file "rtl/dcache.sv" -lines 79 -match "*bist_cmd*"

// htrans[0] tells SEQ from NONSEQ and BUSY from IDLE; the register bus treats every transfer alone, so only htrans[1] matters
lint_off -rule UNUSEDSIGNAL -file "rtl/cfg_regs.sv" -lines 13 -match "*htrans*"

// bist_cmd is one command broadcast to all ten SRAMs; the buffer banks use only their own four selects and 32 data bits
lint_off -rule UNUSEDSIGNAL -file "rtl/bufmgr.sv" -lines 83 -match "*bist_cmd*"

// rd_msg.error is part of the shared read message; the buffer manager never sets it, and the target ends a read stream on last
lint_off -rule UNUSEDSIGNAL -file "rtl/pci_target.sv" -lines 40 -match "*rd_msg*"

// scan_en is kept for scan insertion, which stitches the chains in layout; the RTL has no scan flops that read it
lint_off -rule UNUSEDSIGNAL -file "rtl/zillah_core.sv" -lines 67 -match "*scan_en*"

// scan_in is kept for scan insertion, which stitches the chains in layout; the RTL has no scan flops that read it
lint_off -rule UNUSEDSIGNAL -file "rtl/zillah_core.sv" -lines 68 -match "*scan_in*"

// io_error has no reader: the processor has no traps, and an uncached access that fails returns all ones instead
lint_off -rule UNUSEDSIGNAL -file "rtl/zillah_core.sv" -lines 135 -match "*io_error*"

// A_DLY of the kit's SRAM model selects a delay of the silicon macro, which the behavioral model does not model
lint_off -rule UNUSEDSIGNAL -file "*/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" -lines 49 -match "*A_DLY*"

// The kit's clock gate model reads GATE only through the $setuphold delayed copy, which lint does not model
lint_off -rule UNUSEDSIGNAL -file "*/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -lines 3022 -match "*GATE*"

// The kit's clock gate model reads CLK only through the $setuphold delayed copy, which lint does not model
lint_off -rule UNUSEDSIGNAL -file "*/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -lines 3022 -match "*CLK*"

// The kit's clock gate model reads SCE only through the $setuphold delayed copy, which lint does not model
lint_off -rule UNUSEDSIGNAL -file "*/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -lines 3022 -match "*SCE*"

// The kit's clock gate model drives its timing-check notifier only from $setuphold, which lint does not model
lint_off -rule UNDRIVEN -file "*/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -lines 3023 -match "*notifier*"

// The kit's clock gate model drives delayed_GATE only from $setuphold, which lint does not model
lint_off -rule UNDRIVEN -file "*/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -lines 3024 -match "*delayed_GATE*"

// The kit's clock gate model drives delayed_SCE only from $setuphold, which lint does not model
lint_off -rule UNDRIVEN -file "*/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -lines 3024 -match "*delayed_SCE*"

// The kit's clock gate model drives delayed_CLK only from $setuphold, which lint does not model
lint_off -rule UNDRIVEN -file "*/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -lines 3024 -match "*delayed_CLK*"

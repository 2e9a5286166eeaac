# Synthesis and equivalence rules

SYNTH_BUILD ?= $(BUILD)/synth
EQUIV_BUILD ?= $(BUILD)/equiv
SYNTH_SDC ?= constraints/zillah_chip.func.sdc
SYNTH_NETLIST := $(SYNTH_BUILD)/zillah_chip.v
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

# Synthesize the chip at the slow corner and count its cells by unit
$(SYNTH_NETLIST): tools/synth.tcl tools/synth.mk $(RTL_FILES) $(wildcard constraints/*.sdc)
	mkdir -p $(SYNTH_BUILD)
	gatesyn --run-record $(SYNTH_BUILD)/synth.run.json tools/synth.tcl $(SYNTH_BUILD) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(SYNTH_BUILD)/synth.log 2>&1 || { tail -20 $(SYNTH_BUILD)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_BUILD)/synth.log

# Equivalence of a netlist with the RTL. Bidirectional pads are black boxes
# compared at their pins, since the reference can't hold a cell that drives an
# inout port; input and output pads are buffers, so that a constant on a pin
# such as test_mode reaches the core.
# eqcheck refuses linked paths and inputs in its own folder, so each job runs
# in the real build folder with its inputs one folder below.
EQUIV_LIBS := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIV_REF := $(EQUIV_BUILD)/ref.v
PLACED_DEF ?= $(BUILD)/pnr/8_detail.def
PLACED_NETLIST := $(EQUIV_BUILD)/placed_netlist.v

$(EQUIV_REF): tools/equiv/pad_boxes.v tools/equiv/pad_logic.v tools/synth.mk $(RTL_FILES)
	mkdir -p $(EQUIV_BUILD)
	gatesyn ref --top zillah_chip $(addprefix --lib ,$(EQUIV_LIBS)) --empty-blackboxes --all-boxes \
	  --findings $(EQUIV_BUILD)/ref.findings -o $@ tools/equiv/pad_boxes.v tools/equiv/pad_logic.v $(RTL_FILES)

# $(call equiv_job,NAME,NETLIST,CONSTANTS)
define equiv_job
	rm -rf $(EQUIV_BUILD)/$(1) && mkdir -p $(EQUIV_BUILD)/$(1)/in $(EQUIV_BUILD)/$(1)/out
	cp $(EQUIV_REF) $(EQUIV_REF).boxes tools/equiv/pad_logic.v $(EQUIV_BUILD)/$(1)/in/
	cp $(2) $(EQUIV_BUILD)/$(1)/in/net.v
	sed -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,]|]|" tools/equiv/zillah_chip.job.in > $(EQUIV_BUILD)/$(1)/job.yaml
	$(if $(3),echo "constants: $(3)" >> $(EQUIV_BUILD)/$(1)/job.yaml)
	cd $$(realpath $(EQUIV_BUILD)/$(1)) && eqcheck --config job.yaml > out/run.txt 2>&1; \
	  status=$$?; tail -1 out/run.txt; exit $$status
endef

.PHONY: equiv-synth equiv-placed

equiv: equiv-synth

equiv-synth: $(SYNTH_NETLIST) $(EQUIV_REF) tools/equiv/zillah_chip.job.in
	$(call equiv_job,synth,$(SYNTH_NETLIST))

# Scan is inserted in layout, so the placed netlist is compared out of test mode
equiv-placed: $(EQUIV_REF) tools/equiv/zillah_chip.job.in scripts/write_placed_netlist.tcl $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) openroad -no_init -exit scripts/write_placed_netlist.tcl
	$(call equiv_job,placed,$(PLACED_NETLIST),{test_mode: 0})

# Hold the netlist to the scan nets, pads and clock gates that layout needs
.PHONY: synth-check
synth-check: $(SYNTH_NETLIST)
	@cat $(SYNTH_BUILD)/scan.rpt
	@grep -qx 'faults 0' $(SYNTH_BUILD)/scan.rpt

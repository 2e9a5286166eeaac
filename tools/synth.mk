# Synthesis and equivalence rules

SYNTH_BUILD ?= $(BUILD)/synth
EQUIV_BUILD ?= $(BUILD)/equiv
SYNTH_SDC ?= constraints/zillah_chip.func.sdc
SYNTH_THREADS ?= 4
SYNTH_NETLIST := $(SYNTH_BUILD)/zillah_chip.v

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

# Synthesize the chip at the slow corner and count its cells by unit
$(SYNTH_NETLIST): tools/synth.tcl tools/synth.mk $(RTL_FILES) $(wildcard constraints/*.sdc)
	rm -rf $(SYNTH_BUILD)/stages
	mkdir -p $(SYNTH_BUILD)
	gatesyn --run-record $(SYNTH_BUILD)/synth.run.json tools/synth.tcl $(SYNTH_BUILD) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(SYNTH_BUILD)/synth.log 2>&1 || { tail -20 $(SYNTH_BUILD)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_BUILD)/synth.log

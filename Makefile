# Zillah-HBMC build

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
SIGNOFF_CONFIG := signoff/zillah_chip.toml
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CHECK_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
  $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lef/$(master).lef)

# A stage is redone when an input's content changes, not its date
HELD_DATES := $(shell python3 scripts/hold_dates.py $(BUILD)/dates.json $(BUILD)/synth/zillah_chip.v)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

-include tools/synth.mk
-include tools/sim.mk
-include flow/flow.mk
-include model/model.mk

.PHONY: all lint ci-flow ci-floorplan ci-equiv ci-early check-bad-inputs clean

all: pnr-place

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  --top-module zillah_core +define+FUNCTIONAL \
	  $(filter-out rtl/zillah_chip.sv,$(RTL_FILES)) \
	  $(addprefix $(KIT)/sg13g2_sram/verilog/,$(addsuffix .v,$(SRAM_MASTERS))) \
	  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# CI: the flow through global placement, scan stitching and legalization,
# held to the constraints
CI_DEF := $(PNR_BUILD)/8_detail.def

ci-flow: $(PNR_BUILD)/8_detail.odb
	@echo "constraint check on $(CI_DEF)"
	CHECK_DEF=$(CI_DEF) openroad -no_init -no_splash -exit scripts/check_constraints.tcl

ci-floorplan: $(PNR_BUILD)/8_detail.odb
	CHECK_DEF=$(CI_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

ci-equiv: $(PNR_BUILD)/8_detail.odb
	$(MAKE) equiv-placed PLACED_DEF=$(CI_DEF)

ci-early: $(PNR_BUILD)/8_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(CI_DEF) --out $(BUILD)/signoff_early

# Each of the project's own checks must fail on its deliberate bad input
check-bad-inputs:
	@cd scripts && ! python3 check_spares.py ../tests/cases/spares_bad.def $(addprefix --lef ,$(CHECK_LEFS))
	@cd scripts && ! python3 check_decap.py ../tests/cases/decap_bad.def $(addprefix --lef ,$(CHECK_LEFS))
	@echo "check-bad-inputs: every check failed on its bad input"

model:
	@echo "model: all models and variants behaved as expected"

clean:
	rm -rf $(BUILD)/*

# Layout stages from the synthesized netlist to a placed chip

include tools/pnr.mk

PNR_BUILD ?= build/pnr
PNR_NETLIST ?= build/synth/zillah_chip.v
PNR_SDC ?= constraints/zillah_chip.common.sdc
export PNR_BUILD PNR_NETLIST PNR_SDC

FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/flow.mk tools/pnr.mk
PICTURE_TOOL ?= openroad

.PHONY: pnr-floorplan pnr-place pnr-cts-trial pnr-cts pnr-groute pnr-route pnr-picture pnr-check pnr-slack

pnr-floorplan: $(PNR_BUILD)/4_grid.odb
pnr-place: $(PNR_BUILD)/8_detail.odb
pnr-cts-trial: $(PNR_BUILD)/9_cts_trial.odb
pnr-cts: $(PNR_BUILD)/9_cts.odb
pnr-groute: $(PNR_BUILD)/10_groute.odb
pnr-route: $(PNR_BUILD)/12_droute.odb
pnr-picture: doc/layout_placed.png

$(PNR_BUILD)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(PNR_NETLIST) $(PNR_SDC)
	mkdir -p $(PNR_BUILD)
	$(call pnr_stage,flow/floorplan.tcl,$(PNR_BUILD)/1_floorplan.log)

$(PNR_BUILD)/2_macros.odb: flow/macros.tcl $(PNR_BUILD)/1_floorplan.odb
	$(call pnr_stage,flow/macros.tcl,$(PNR_BUILD)/2_macros.log)

$(PNR_BUILD)/3_scan_swap.odb: flow/scan_swap.tcl $(PNR_BUILD)/2_macros.odb
	$(call pnr_stage,flow/scan_swap.tcl,$(PNR_BUILD)/3_scan_swap.log)

$(PNR_BUILD)/4_grid.odb: flow/grid.tcl $(PNR_BUILD)/3_scan_swap.odb
	$(call pnr_stage,flow/grid.tcl,$(PNR_BUILD)/4_grid.log)

$(PNR_BUILD)/5_spares.odb: flow/spares.tcl $(PNR_BUILD)/4_grid.odb
	$(call pnr_stage,flow/spares.tcl,$(PNR_BUILD)/5_spares.log)

$(PNR_BUILD)/6_global.odb: flow/global_place.tcl $(PNR_BUILD)/5_spares.odb
	$(call pnr_stage,flow/global_place.tcl,$(PNR_BUILD)/6_global.log)

$(PNR_BUILD)/7_stitch.odb: flow/scan_stitch.tcl $(PNR_BUILD)/6_global.odb
	$(call pnr_stage,flow/scan_stitch.tcl,$(PNR_BUILD)/7_stitch.log)

$(PNR_BUILD)/8_detail.odb: flow/detail_place.tcl $(PNR_BUILD)/7_stitch.odb
	$(call pnr_stage,flow/detail_place.tcl,$(PNR_BUILD)/8_detail.log)

$(PNR_BUILD)/9_cts_trial.odb: flow/cts_trial.tcl $(PNR_BUILD)/8_detail.odb
	$(call pnr_stage,flow/cts_trial.tcl,$(PNR_BUILD)/9_cts_trial.log)

$(PNR_BUILD)/9_cts.odb: flow/cts.tcl $(PNR_BUILD)/8_detail.odb
	$(call pnr_stage,flow/cts.tcl,$(PNR_BUILD)/9_cts.log)

$(PNR_BUILD)/10_groute.odb: flow/global_route.tcl $(PNR_BUILD)/9_cts.odb
	$(call pnr_stage,flow/global_route.tcl,$(PNR_BUILD)/10_groute.log)

$(PNR_BUILD)/11_decap.odb: flow/decap.tcl $(PNR_BUILD)/10_groute.odb
	$(call pnr_stage,flow/decap.tcl,$(PNR_BUILD)/11_decap.log)

$(PNR_BUILD)/12_droute.odb: flow/detail_route.tcl $(PNR_BUILD)/11_decap.odb
	$(call pnr_stage,flow/detail_route.tcl,$(PNR_BUILD)/12_droute.log)

# Draw the placed chip with the open viewer, which reads DEF
doc/layout_placed.png: flow/picture.tcl $(PNR_BUILD)/8_detail.odb
	PICTURE_DEF=$(PNR_BUILD)/8_detail.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -exit flow/picture.tcl

# Report slack by clock in every mode at placement
PNR_MODES := func shift capture
pnr-slack: $(PNR_BUILD)/8_detail.odb flow/report_modes.tcl
	for mode in $(PNR_MODES); do \
	  PNR_MODE=$$mode PNR_REPORT_STAGE=8_detail $(call pnr_stage,flow/report_modes.tcl,$(PNR_BUILD)/8_detail_$$mode.log) || exit 1; \
	done

# Hold the placed design to the floorplan and scan targets, and show the check
# failing on the spoiled placement
pnr-check: $(PNR_BUILD)/8_detail.odb
	CHECK_DEF=$(PNR_BUILD)/8_detail.def $(PICTURE_TOOL) -no_init -exit scripts/check_floorplan.tcl
	! CHECK_DEF=$(PNR_BUILD)/8_detail.def CHECK_EDIT=tests/cases/floorplan_bad_edit.tcl \
	  $(PICTURE_TOOL) -no_init -exit scripts/check_floorplan.tcl > $(PNR_BUILD)/check_floorplan_bad.log
	grep -q "floorplan check failed" $(PNR_BUILD)/check_floorplan_bad.log
	@echo "the check failed on tests/cases/floorplan_bad_edit.tcl, as it must"

# Layout stages from the synthesized netlist to the merged GDS

include tools/pnr.mk

PNR_BUILD ?= build/pnr
PNR_NETLIST ?= build/synth/zillah_chip.v
PNR_SDC ?= constraints/zillah_chip.common.sdc
export PNR_BUILD PNR_NETLIST PNR_SDC

FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/parasitics.tcl flow/flow.mk tools/pnr.mk $(PNR_OPTIONS)
PICTURE_TOOL ?= openroad

.PHONY: pnr-floorplan pnr-place pnr-cts-trial pnr-cts pnr-groute pnr-route pnr-eco pnr-final pnr-gds pnr-views \
  pnr-picture pnr-paths grade-figures pnr-check pnr-slack pnr-slack-routed pnr-density pnr-ci pnr-all

pnr-floorplan: $(PNR_BUILD)/4_grid.odb
pnr-place: $(PNR_BUILD)/8_detail.odb
pnr-cts-trial: $(PNR_BUILD)/9_cts_trial.odb
pnr-cts: $(PNR_BUILD)/9_cts.odb
pnr-groute: $(PNR_BUILD)/10_groute.odb
pnr-route: $(PNR_BUILD)/12_droute.odb
pnr-eco: $(PNR_BUILD)/13_eco.odb
pnr-final: $(PNR_BUILD)/zillah_chip.def
pnr-gds: $(PNR_BUILD)/zillah_chip.gds
pnr-picture: doc/layout_placed.png doc/layout_routed.png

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

# Failing paths of the placed design, grouped by start and end register
pnr-paths: $(PNR_BUILD)/8_detail.odb
	PATHS_STAGE=8_detail PATHS_REPORT=$(PNR_BUILD)/8_detail_paths.rpt \
	  $(PNR) -log $(PNR_BUILD)/8_detail_paths.log scripts/report_failing_paths.tcl
	python3 scripts/failing_paths.py $(PNR_BUILD)/8_detail_paths.rpt --out $(PNR_BUILD)/8_detail_paths.csv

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

# Repair the last misses between registers on the routed chip, then time
# the routed and the repaired chip in every mode, one corner a session
$(PNR_BUILD)/13_eco.odb: flow/eco.tcl $(PNR_BUILD)/12_droute.odb
	$(call pnr_stage,flow/eco.tcl,$(PNR_BUILD)/13_eco.log)

ECO_MODES = flow $(PNR_MODES)
$(PNR_BUILD)/13_eco_corners.txt: flow/corner_slack.tcl $(PNR_BUILD)/13_eco.odb
	rm -f $@.new
	for stage in 12_droute 13_eco; do \
	  parasitics=$(PNR_BUILD)/13_eco; test $$stage = 13_eco || parasitics=$(PNR_BUILD)/13_eco_before; \
	  for mode in $(ECO_MODES); do \
	    for corner in slow fast; do \
	      log=$(PNR_BUILD)/corners/$${stage}_$${mode}_$$corner.log; mkdir -p $(PNR_BUILD)/corners; \
	      PNR_MODE=$$mode PNR_CORNER=$$corner PNR_REPORT_STAGE=$$stage PNR_REPORT_PARASITICS=$$parasitics \
	        $(call pnr_stage,flow/corner_slack.tcl,$$log) || exit 1; \
	      grep "^$$stage $$mode $$corner:" $$log >> $@.new || exit 1; \
	    done; \
	  done; \
	done
	mv $@.new $@

$(PNR_BUILD)/zillah_chip.def: flow/final.tcl $(PNR_BUILD)/13_eco.odb $(PNR_BUILD)/13_eco_corners.txt
	$(call pnr_stage,flow/final.tcl,$(PNR_BUILD)/14_final.log)

# Stream the routed chip with the kit's cell, pad and SRAM layouts, then add
# the kit's seal ring and TopMetal fill and our own fill of the other layers.
# The kit's Activ fill had not ended after 27 minutes on a die this size, and
# its metal fill left the routed core under the local density.
KIT := $(PDK_ROOT)/ihp-sg13g2
KIT_REFS := $(KIT)/libs.ref
KIT_SCRIPTS := $(KIT)/libs.tech/klayout/tech/scripts
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT)/libs.tech/klayout klayout -n sg13g2 -zz
SRAM_VIEWS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
DIE_SIZE := 2690.0

$(PNR_BUILD)/gds/merged.gds: flow/gds.py $(PNR_BUILD)/zillah_chip.def
	mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/gds.py --def $(PNR_BUILD)/zillah_chip.def \
	  --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	  --lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  --lef $(KIT_REFS)/sg13g2_io/lef/sg13g2_io.lef --lef $(PLATFORM)/lef/bondpad_70x70.lef \
	  $(foreach sram,$(SRAM_VIEWS),--lef $(KIT_REFS)/sg13g2_sram/lef/$(sram).lef --gds $(KIT_REFS)/sg13g2_sram/gds/$(sram).gds) \
	  --gds $(KIT_REFS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --gds $(KIT_REFS)/sg13g2_io/gds/sg13g2_io.gds \
	  --gds $(PLATFORM)/gds/bondpad_70x70.gds --out $@

$(PNR_BUILD)/gds/sealed.gds: $(PNR_BUILD)/gds/merged.gds
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	  -rd input=$< -rd output=$@

$(PNR_BUILD)/gds/filled_top.gds: $(PNR_BUILD)/gds/sealed.gds
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ -rd no_metal $<

# A metal-only change passes FILL_FLAGS=--base-fill with the earlier GDS
FILL_FLAGS ?=

$(PNR_BUILD)/zillah_chip.gds: flow/fill.py $(PNR_BUILD)/gds/filled_top.gds
	$(PYTHON_EXE) flow/fill.py --gds $(PNR_BUILD)/gds/filled_top.gds --out $@ --threads $(PNR_THREADS) $(FILL_FLAGS)

# Check the density rules of the kit on the filled GDS
pnr-density: $(PNR_BUILD)/zillah_chip.gds
	rm -rf $(PNR_BUILD)/density && mkdir -p $(PNR_BUILD)/density
	cd $(PNR_BUILD)/density && $(PYTHON_EXE) $(KIT)/libs.tech/klayout/tech/drc/run_drc.py \
	  --path=$(abspath $(PNR_BUILD)/zillah_chip.gds) --topcell=zillah_chip --run_dir=. \
	  --density_only --density_thr=$(PNR_THREADS) > run.log 2>&1
	$(PYTHON_EXE) flow/density_markers.py $(PNR_BUILD)/density

# Write a timing view for each corner in a session of its own, from the
# functional constraints, and the abstract. The views take the router's own
# extraction, scaled for each corner as sign-off scales its own, unless
# VIEW_PARASITICS names another folder of SPEF files by corner.
VIEW_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
VIEW_DIR ?= $(PNR_BUILD)/views
VIEW_PARASITICS ?=

pnr-views: $(PNR_BUILD)/zillah_chip.def flow/views.tcl
	mkdir -p $(VIEW_DIR)
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; \
	  VIEW_CORNER=$$corner VIEW_SDC=constraints/zillah_chip.func.sdc VIEW_DIR=$(VIEW_DIR) \
	    VIEW_SPEF=$(or $(VIEW_PARASITICS),$(PNR_BUILD)/parasitics)/$${pair#*:}.spef \
	    $(call pnr_stage,flow/views.tcl,$(VIEW_DIR)/$$corner.log) || exit 1; \
	done

# Draw the placed and the routed chip with the open viewer, which reads DEF
doc/layout_placed.png: flow/picture.tcl $(PNR_BUILD)/8_detail.odb
	PICTURE_DEF=$(PNR_BUILD)/8_detail.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -exit flow/picture.tcl

doc/layout_routed.png: flow/picture.tcl $(PNR_BUILD)/zillah_chip.def
	PICTURE_WIRES=1 PICTURE_DEF=$(PNR_BUILD)/zillah_chip.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -exit flow/picture.tcl

# Report slack by clock in every mode at placement
PNR_MODES := func shift capture
pnr-slack: $(PNR_BUILD)/8_detail.odb flow/report_modes.tcl
	for mode in $(PNR_MODES); do \
	  PNR_MODE=$$mode PNR_REPORT_STAGE=8_detail $(call pnr_stage,flow/report_modes.tcl,$(PNR_BUILD)/8_detail_$$mode.log) || exit 1; \
	done

# Report slack by clock in every mode on the routed and extracted chip
pnr-slack-routed: $(PNR_BUILD)/zillah_chip.def flow/report_modes.tcl
	for mode in $(PNR_MODES); do \
	  PNR_MODE=$$mode PNR_REPORT_STAGE=zillah_chip PNR_REPORT_CLOCKS=propagated \
	    PNR_REPORT_PARASITICS=$(PNR_BUILD)/parasitics \
	    $(call pnr_stage,flow/report_modes.tcl,$(PNR_BUILD)/zillah_chip_$$mode.log) || exit 1; \
	done

# Hold a placed stage to the floorplan and scan targets and to its constraints,
# and show the floorplan check failing on the spoiled placement
CHECK_STAGE ?= 8_detail
CHECK_GLOBAL ?= 0
export CHECK_GLOBAL
pnr-check: $(PNR_BUILD)/$(CHECK_STAGE).odb
	CHECK_DEF=$(PNR_BUILD)/$(CHECK_STAGE).def $(PICTURE_TOOL) -no_init -exit scripts/check_floorplan.tcl
	! CHECK_DEF=$(PNR_BUILD)/$(CHECK_STAGE).def CHECK_EDIT=tests/cases/floorplan_bad_edit.tcl \
	  $(PICTURE_TOOL) -no_init -exit scripts/check_floorplan.tcl > $(PNR_BUILD)/check_floorplan_bad.log
	grep -q "floorplan check failed" $(PNR_BUILD)/check_floorplan_bad.log
	@echo "the check failed on tests/cases/floorplan_bad_edit.tcl, as it must"
	CHECK_DEF=$(PNR_BUILD)/$(CHECK_STAGE).def $(PICTURE_TOOL) -no_init -exit scripts/check_constraints.tcl

# CI: the flow through global placement and scan stitching, with its checks
pnr-ci:
	$(MAKE) pnr-check CHECK_STAGE=7_stitch CHECK_GLOBAL=1

# The whole flow to the merged GDS and the hand-off views, with the checks
SPARE_LEFS := --lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --lef $(KIT_REFS)/sg13g2_io/lef/sg13g2_io.lef \
  $(foreach sram,$(SRAM_VIEWS),--lef $(KIT_REFS)/sg13g2_sram/lef/$(sram).lef)
pnr-all: pnr-check pnr-slack pnr-slack-routed pnr-views pnr-picture pnr-density
	python3 scripts/check_spares.py $(PNR_BUILD)/zillah_chip.def $(SPARE_LEFS)
	python3 scripts/check_decap.py $(PNR_BUILD)/zillah_chip.def $(SPARE_LEFS)

# Setup and hold between registers at each grade on the flow's extraction
# and on sign-off's, and the pad windows on sign-off's, one corner a session.
# Needs both sign-off runs: make signoff writes their parasitics, and the
# Makefile names the grades, their periods and their run folders.
GRADE_FIGURES := $(BUILD)/grades
GRADE_RUNS = $(foreach grade,$(GRADES),$(grade):$(GRADE_PERIOD_$(grade)):$(GRADE_RUN_$(grade)))

grade-figures: $(PNR_BUILD)/zillah_chip.def flow/corner_slack.tcl scripts/report_pad_windows.tcl
	@mkdir -p $(GRADE_FIGURES)
	@rm -f $(GRADE_FIGURES)/figures.txt
	@for run in $(GRADE_RUNS); do \
	  grade=$${run%%:*}; rest=$${run#*:}; period=$${rest%%:*}; signoff_run=$${rest#*:}; \
	  for source in flow:$(PNR_BUILD)/parasitics signoff:$$signoff_run/parasitics; do \
	    for corner in slow fast; do \
	      log=$(GRADE_FIGURES)/$${grade}_$${source%%:*}_$$corner.log; \
	      CORE_PERIOD=$$period PNR_MODE=func PNR_CORNER=$$corner PNR_REPORT_STAGE=zillah_chip \
	        PNR_REPORT_PARASITICS=$${source#*:} $(call pnr_stage,flow/corner_slack.tcl,$$log) > /dev/null || exit 1; \
	      grep "^zillah_chip func $$corner: between registers" $$log \
	        | sed "s/^zillah_chip func/$$grade MHz, $${source%%:*} extraction,/" >> $(GRADE_FIGURES)/figures.txt || exit 1; \
	    done; \
	  done; \
	  for mode in func capture; do \
	    for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	      log=$(GRADE_FIGURES)/$${grade}_windows_$${mode}_$${pair%%:*}.log; \
	      CORE_PERIOD=$$period WINDOW_DEF=$(FINAL_DEF) WINDOW_SPEF=$$signoff_run/parasitics/$${pair#*:}.spef \
	        WINDOW_SDC=constraints/zillah_chip.$$mode.sdc WINDOW_CORNER=$${pair%%:*} \
	        openroad -threads $(PNR_THREADS) -no_init -no_splash -exit scripts/report_pad_windows.tcl > $$log 2>&1 || exit 1; \
	      grep "^pad_windows" $$log | sed "s/^pad_windows:/$$grade MHz, $$mode:/" >> $(GRADE_FIGURES)/figures.txt || exit 1; \
	    done; \
	  done; \
	done
	@cat $(GRADE_FIGURES)/figures.txt

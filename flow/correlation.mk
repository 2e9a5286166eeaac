# Correlation of the flow's parasitics with sign-off's on a routed chip

# A routed build and its sign-off run. To correlate a release, give its
# folders and a copy of its constraints, since those of the work tree move on.
CORR_DEF ?= $(BUILD)/pnr/zillah_chip.def
CORR_FLOW_SPEF ?= $(BUILD)/pnr/zillah_chip.spef
CORR_SIGNOFF ?= $(BUILD)/signoff/zillah_chip
CORR_SIGNOFF_SPEF ?= $(CORR_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CORR_SIGNOFF_FACTS ?= $(CORR_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv
CORR_SDC ?= constraints/zillah_chip.func.sdc
CORR_BUILD ?= $(BUILD)/correlation

# Every session reads the views that sign-off reads, so that the tables
# differ by parasitics alone
CORR_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

CORR_SESSION = CORR_DEF=$(CORR_DEF) CORR_SDC=$(CORR_SDC) CORR_LIBS="$(strip $(CORR_LIBS))"
CORR_TABLE = $(PYTHON_EXE) scripts/correlate_parasitics.py table --reference $(CORR_BUILD)/signoff.tsv \
  --signoff-report $(CORR_SIGNOFF_FACTS)

.PHONY: correlation correlation-estimates

# Time the chip on the flow's own SPEF, on sign-off's and on a new extraction
# with the flow's present settings, then compare the worst 200 ends and the
# nets
correlation: scripts/correlate_parasitics.tcl scripts/correlate_parasitics.py flow/parasitics.tcl
	mkdir -p $(CORR_BUILD)
	$(CORR_SESSION) CORR_LABEL=signoff CORR_SPEF=$(CORR_SIGNOFF_SPEF) CORR_OUT=$(CORR_BUILD)/signoff.tsv \
	  $(call pnr_stage,scripts/correlate_parasitics.tcl,$(CORR_BUILD)/signoff.log)
	$(CORR_SESSION) CORR_LABEL=before CORR_SPEF=$(CORR_FLOW_SPEF) CORR_OUT=$(CORR_BUILD)/before.tsv \
	  $(call pnr_stage,scripts/correlate_parasitics.tcl,$(CORR_BUILD)/before.log)
	$(CORR_SESSION) CORR_LABEL=after CORR_EXTRACT=$(CORR_BUILD)/extraction CORR_OUT=$(CORR_BUILD)/after.tsv \
	  $(call pnr_stage,scripts/correlate_parasitics.tcl,$(CORR_BUILD)/after.log)
	$(CORR_TABLE) --flow $(CORR_BUILD)/before.tsv --out $(CORR_BUILD)/before.csv > $(CORR_BUILD)/before.txt
	$(CORR_TABLE) --flow $(CORR_BUILD)/after.tsv --out $(CORR_BUILD)/after.csv > $(CORR_BUILD)/after.txt
	cat $(CORR_BUILD)/before.txt $(CORR_BUILD)/after.txt
	$(PYTHON_EXE) scripts/correlate_parasitics.py nets --def-file $(CORR_DEF) --signoff-spef $(CORR_SIGNOFF_SPEF) \
	  --flow-spef $(CORR_FLOW_SPEF) > $(CORR_BUILD)/nets_before.txt
	$(PYTHON_EXE) scripts/correlate_parasitics.py nets --def-file $(CORR_DEF) --signoff-spef $(CORR_SIGNOFF_SPEF) \
	  --flow-spef $(CORR_BUILD)/extraction/parasitics/slow_1p08V_125C.spef > $(CORR_BUILD)/nets_after.txt

# Time the same chip on the estimates from its placement and from a new
# global route, with the flow's present wire values
correlation-estimates: correlation
	for estimate in placement global_routing; do \
	  $(CORR_SESSION) CORR_LABEL=$$estimate CORR_ESTIMATE=$$estimate CORR_OUT=$(CORR_BUILD)/$$estimate.tsv \
	    $(call pnr_stage,scripts/correlate_parasitics.tcl,$(CORR_BUILD)/$$estimate.log) || exit 1; \
	  $(CORR_TABLE) --flow $(CORR_BUILD)/$$estimate.tsv --out $(CORR_BUILD)/$$estimate.csv \
	    > $(CORR_BUILD)/$$estimate.txt || exit 1; \
	  cat $(CORR_BUILD)/$$estimate.txt; \
	done

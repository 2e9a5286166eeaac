# Zillah-HBMC build

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
SIGNOFF_CONFIG := signoff/zillah_chip_150.toml
LIBS_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CHECK_LEFS := $(LIBS_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(LIBS_REF)/sg13g2_io/lef/sg13g2_io.lef \
  $(foreach master,$(SRAM_MASTERS),$(LIBS_REF)/sg13g2_sram/lef/$(master).lef)

# A stage is redone when an input's content changes, not its date
HELD_DATES := $(shell python3 scripts/hold_dates.py $(BUILD)/dates.json $(BUILD)/synth/zillah_chip.v)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

-include tools/synth.mk
-include tools/sim.mk
-include flow/flow.mk
-include model/model.mk
-include flow/releases.mk
-include flow/correlation.mk

.PHONY: all ci-flow ci-floorplan ci-equiv ci-early check-bad-inputs scan-sim checks signoff handoff \
  handoff-bad-inputs clean

all: pnr-place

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

# Scan shift through every chain of the laid-out netlist. The kit's cell
# models time their data through specify blocks that the simulator ignores,
# so the cells are modelled from their Liberty functions instead. The chain
# file comes from the stitching, beside the layout.
SCAN_DEF ?= $(CI_DEF)
SCAN_BUILD := $(BUILD)/scan
SCAN_LIB := $(LIBS_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_CHAINS = $(dir $(SCAN_DEF))scan_chains.txt

scan-sim: $(SCAN_DEF) tb/scan_shift_tb.sv tb/models/sg13g2_slgcp_1.v scripts/write_placed_netlist.tcl
	@mkdir -p $(SCAN_BUILD)
	PLACED_DEF=$(SCAN_DEF) PLACED_NETLIST=$(SCAN_BUILD)/netlist.v PLACED_EDIT=$(SCAN_EDIT) \
	  openroad -no_init -no_splash -exit scripts/write_placed_netlist.tcl
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_LIB); write_verilog -noattr $(SCAN_BUILD)/cells.v"
	$(call scan_sim_build,$(SCAN_BUILD)/obj) tb/scan_shift_tb.sv $(SCAN_BUILD)/netlist.v \
	  $(SCAN_BUILD)/cells.v tb/models/sg13g2_slgcp_1.v $(LIBS_REF)/sg13g2_io/verilog/sg13g2_io.v \
	  $(addprefix $(LIBS_REF)/sg13g2_sram/verilog/,$(addsuffix .v,$(SRAM_MASTERS))) \
	  $(LIBS_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $(SCAN_BUILD)/build.log 2>&1 \
	  || { tail -20 $(SCAN_BUILD)/build.log; exit 1; }
	$(SCAN_BUILD)/obj/scan_sim +chains=$(SCAN_CHAINS) | tee $(SCAN_BUILD)/scan.log | grep -v "^-"
	tail -n 5 $(SCAN_BUILD)/scan.log | grep -qx "SCAN PASS"

# The same simulation with the scan enable of one register on chain 2 tied
# low must fail on that chain
.PHONY: scan-sim-bad
scan-sim-bad: $(SCAN_DEF) tests/cases/scan_enable_tied_low.tcl
	rm -f $(BUILD)/scan_bad/scan.log
	! $(MAKE) -s scan-sim SCAN_BUILD=$(BUILD)/scan_bad SCAN_EDIT=tests/cases/scan_enable_tied_low.tcl
	grep -q "^scan_shift_tb: chain 2 FAIL" $(BUILD)/scan_bad/scan.log
	@echo "scan-sim-bad: chain 2 failed on tests/cases/scan_enable_tied_low.tcl, as it must"

# The project's own checks of the routed chip, for the targets that sign-off
# does not measure. A layout made by ECO passes AS_BUILT (make's -o on its
# DEF) to the makes below, and SPARE_USED, its list of used spare cells.
AS_BUILT ?=
SPARE_USED ?=
FINAL_DEF := $(PNR_BUILD)/zillah_chip.def
FINAL_SPEF := $(PNR_BUILD)/parasitics/slow_1p08V_125C.spef
CHECK_SDC := constraints/zillah_chip.func.sdc

# Speed grades of the one layout, which closes at the 150 MHz grade
GRADES := 150 133
LAYOUT_GRADE := 150
GRADE_CONFIG_150 := signoff/zillah_chip_150.toml
GRADE_CONFIG_133 := signoff/zillah_chip.toml
GRADE_RUN_150 := $(BUILD)/signoff/zillah_chip_150
GRADE_RUN_133 := $(BUILD)/signoff/zillah_chip
GRADE_PERIOD_150 := 6.667
GRADE_PERIOD_133 := 7.5

# The IR check judges the grade that draws the most, 150 MHz, with the
# workload's pin activity from that grade's run and its core period
IR_ACTIVITY := $(GRADE_RUN_150)/activity/activity.tcl
CHECK_PERIOD := $(GRADE_PERIOD_150)
CHECK_BUILD := $(BUILD)/checks

# The steps that call make stand on a line of their own, so that make -n
# prints the other steps without running them. The count of failures
# passes between the lines in a file.
checks: $(FINAL_DEF)
	@mkdir -p $(CHECK_BUILD)/ir
	@set -o pipefail; failed=0; \
	echo "== clock insertion and skew"; \
	CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(CHECK_SDC) CORE_PERIOD=$(CHECK_PERIOD) \
	  openroad -no_init -no_splash -exit scripts/check_clock.tcl | grep "^check_clock" || failed=$$((failed + 1)); \
	echo "== IR drop at 1.25 times the workload power of the 150 MHz grade"; \
	CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(CHECK_SDC) CORE_PERIOD=$(CHECK_PERIOD) CHECK_ACTIVITY=$(IR_ACTIVITY) \
	  CHECK_DIR=$(CHECK_BUILD)/ir openroad -no_init -no_splash -exit scripts/check_ir.tcl \
	  | grep "^check_ir" | tee $(CHECK_BUILD)/ir/check_ir.log || failed=$$((failed + 1)); \
	echo "== spare cells"; \
	(cd scripts && python3 check_spares.py ../$(FINAL_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
	  $(if $(SPARE_USED),--used ../$(SPARE_USED))) || failed=$$((failed + 1)); \
	echo "== decap and utilization"; \
	(cd scripts && python3 check_decap.py ../$(FINAL_DEF) $(addprefix --lef ,$(CHECK_LEFS))) || failed=$$((failed + 1)); \
	echo $$failed > $(CHECK_BUILD)/failed
	@failed=$$(cat $(CHECK_BUILD)/failed); \
	echo "== scan shift"; \
	$(MAKE) -s $(AS_BUILT) scan-sim SCAN_DEF=$(FINAL_DEF) || failed=$$((failed + 1)); \
	echo "== four-state check after reset"; \
	$(MAKE) -s xcheck || failed=$$((failed + 1)); \
	echo "== antennas on the final GDS"; \
	{ $(MAKE) -s $(AS_BUILT) $(ANTENNA_BUILD)/antenna.lyrdb && \
	  python3 scripts/check_antenna.py $(ANTENNA_BUILD)/antenna.lyrdb $(ANTENNA_BUILD)/run.log; } || failed=$$((failed + 1)); \
	echo "checks: $$failed failed"; test $$failed -eq 0

# Antennas on the final GDS. Sign-off judges antennas from the LEF antenna
# areas, which the kit's pad views leave out, so the nets into the pads'
# inputs are judged here, with every other gate, by the kit's antenna deck
# with each diode counted from the layer that joins it. The deck runs on
# one core for about an hour.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_BUILD := $(CHECK_BUILD)/antenna

$(ANTENNA_BUILD)/layered.drc: scripts/layered_antenna_deck.py
	@mkdir -p $(dir $@)
	python3 scripts/layered_antenna_deck.py $(ANTENNA_DECK) $@

# Run the layered deck on one core: $(call antenna_deck,GDS,TOP,REPORT,LOG)
antenna_deck = klayout -b -r $(ANTENNA_BUILD)/layered.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
  -rd report=$(abspath $(3)) -rd threads=1 > $(4) 2>&1 || { tail -20 $(4); exit 1; }

$(ANTENNA_BUILD)/antenna.lyrdb: $(PNR_BUILD)/zillah_chip.gds $(ANTENNA_BUILD)/layered.drc
	rm -f $@
	$(call antenna_deck,$<,zillah_chip,$@,$(ANTENNA_BUILD)/run.log)

# Rebuild the chip to GDS and judge it at both grades: sign-off, then the own checks
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=

# The two grades are judged side by side on the same layout, each run on
# SIGNOFF_JOBS cores, and the antenna deck runs beside them on one more.
# Both runs may record at once, since sign-off locks runs/signoff.csv while
# it rewrites the rows of its own configuration's name, and the two names
# differ. The runs start from a make of their own, which make -n prints
# without starting them. The hand-off follows from the same runs, whatever
# their verdicts.
SIGNOFF_RUNS := $(addprefix signoff-run-,$(GRADES))
.PHONY: $(SIGNOFF_RUNS)

signoff: pnr-gds
	@mkdir -p $(ANTENNA_BUILD)
	$(MAKE) -s $(ANTENNA_BUILD)/antenna.lyrdb > $(ANTENNA_BUILD)/make.log 2>&1 & deck=$$!; \
	status=0; \
	$(MAKE) -k -j $(words $(GRADES)) $(SIGNOFF_RUNS) || status=1; \
	wait $$deck; \
	$(MAKE) checks || status=1; \
	$(MAKE) handoff || status=1; exit $$status

# One grade's run, with its log beside its folder and the end of the log
# shown when it ends
$(SIGNOFF_RUNS): signoff-run-%:
	@mkdir -p $(dir $(GRADE_RUN_$*))
	signoff run $(GRADE_CONFIG_$*) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(GRADE_RUN_$*) > $(GRADE_RUN_$*).log 2>&1; \
	  status=$$?; echo "== sign-off of the $* MHz grade ended with status $$status, $(GRADE_RUN_$*).log:"; \
	  tail -n 8 $(GRADE_RUN_$*).log; exit $$status

# Hand-off to chip integration: the GDS, netlist and parasitics that sign-off
# judged, the timing and IR reports of each grade's run, the own IR check,
# the pad table, the spare map, the views and the constraints of each grade,
# each read back by another tool. The items common to both grades come from
# the run at the layout's grade.
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(BUILD)/handoff_checks
SIGNOFF_RUN := $(GRADE_RUN_$(LAYOUT_GRADE))
HANDOFF_GRADES := $(foreach grade,$(GRADES),$(grade):$(GRADE_PERIOD_$(grade)):$(GRADE_RUN_$(grade)))
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_MODES := func shift capture
HANDOFF_EXTRA ?=
HANDOFF_MANIFEST_FLAGS ?=
PAD_LEFS := --lef $(LIBS_REF)/sg13g2_io/lef/sg13g2_io.lef --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

# Compare one corner's parasitics of two runs, whose extraction of the same
# layout differs only in the time in the header: $(call same_parasitics,CORNER,SPEF,SPEF)
same_parasitics = test -s $(2) && test -s $(3) \
  && cmp -s <(sed '1,/^\*NAME_MAP/{/^\*DATE /d}' $(2)) <(sed '1,/^\*NAME_MAP/{/^\*DATE /d}' $(3)) \
  && echo "same_parasitics: $(1): $(2) and $(3) are the same but for their *DATE" \
  || { echo "same_parasitics: FAIL, $(1): $(2) and $(3) are not the same"; false; }

handoff:
	rm -rf $(HANDOFF) $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF)/spef $(HANDOFF)/ir/checks $(HANDOFF_CHECKS) \
	  $(foreach grade,$(GRADES),$(HANDOFF)/sdc/$(grade) $(HANDOFF)/ir/signoff/$(grade) $(HANDOFF)/signoff/$(grade))
	@echo "== views at the $(LAYOUT_GRADE) MHz grade from sign-off's parasitics"
	CORE_PERIOD=$(GRADE_PERIOD_$(LAYOUT_GRADE)) $(MAKE) $(AS_BUILT) pnr-views VIEW_DIR=$(HANDOFF)/views \
	  VIEW_PARASITICS=$(SIGNOFF_RUN)/parasitics
	@echo "== items of both grades from the $(LAYOUT_GRADE) MHz run and the own checks"
	cp $(PNR_BUILD)/zillah_chip.gds $(HANDOFF)/
	cp $(SIGNOFF_RUN)/layout/final.v $(HANDOFF)/zillah_chip.v
	for pair in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_RUN)/parasitics/$${pair#*:}.spef $(HANDOFF)/spef/zillah_chip.$${pair%%:*}.spef || exit 1; \
	done
	cp $(addprefix $(CHECK_BUILD)/ir/,check_ir.log power.tsv VDD.sources.csv VDD.voltage.csv VSS.sources.csv VSS.voltage.csv) \
	  $(HANDOFF)/ir/checks/
	cp constraints/zillah_chip.common.sdc $(addprefix constraints/zillah_chip.,$(addsuffix .sdc,$(HANDOFF_MODES))) $(HANDOFF)/sdc/
	@echo "== items of each grade from its own run"
	for entry in $(HANDOFF_GRADES); do \
	  grade=$${entry%%:*}; rest=$${entry#*:}; period=$${rest%%:*}; run=$${rest#*:}; \
	  cp $$run/report.json $(HANDOFF)/signoff/$$grade/ || exit 1; \
	  cp $$run/ir/VDD.voltage.csv $$run/ir/VSS.voltage.csv $$run/ir/VDD.log $$run/ir/VSS.log \
	    $(HANDOFF)/ir/signoff/$$grade/ || exit 1; \
	  for pair in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	      reports=$$run/timing/$$mode/$${pair#*:}; target=$(HANDOFF)/timing/$$grade/$$mode/$${pair%%:*}; \
	      mkdir -p $$target && test -s $$reports/setup.rpt && test -s $$reports/hold.rpt \
	        && cp $$reports/*.rpt $$target/ || exit 1; \
	    done; \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    printf '%s\n' "# Zillah-HBMC $$mode constraints, $$grade MHz grade" "" \
	      "# Give the shared files the core period of this grade" "set ::env(CORE_PERIOD) $$period" \
	      "source [file join [file dirname [info script]] .. zillah_chip.$$mode.sdc]" \
	      > $(HANDOFF)/sdc/$$grade/zillah_chip.$$mode.sdc || exit 1; \
	  done; \
	done
	@set -o pipefail; failed=0; \
	echo "== pad table from the final DEF"; \
	python3 scripts/pad_table.py $(FINAL_DEF) $(PAD_LEFS) --out $(HANDOFF)/zillah_chip.pads.csv || failed=$$((failed + 1)); \
	echo "== spare-cell map"; \
	$(PYTHON_EXE) scripts/spare_map.py $(FINAL_DEF) $(addprefix --lef ,$(CHECK_LEFS)) --kinds $(PNR_BUILD)/spare_cells.csv \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  --out $(HANDOFF)/zillah_chip.spares.csv --picture $(HANDOFF)/zillah_chip.spares.png || failed=$$((failed + 1)); \
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; spef=parasitics/$${pair#*:}.spef; \
	  echo "== $$corner parasitics of the runs, which extracted the same layout"; \
	  $(foreach grade,$(filter-out $(LAYOUT_GRADE),$(GRADES)),\
	    $(call same_parasitics,$$corner,$(SIGNOFF_RUN)/$$spef,$(GRADE_RUN_$(grade))/$$spef) || failed=$$((failed + 1));) \
	done; \
	for entry in $(HANDOFF_GRADES); do \
	  grade=$${entry%%:*}; run=$${entry#*:}; run=$${run#*:}; \
	  echo "== GDS against the record of the $$grade MHz run"; \
	  $(PYTHON_EXE) scripts/check_gds.py $(HANDOFF)/zillah_chip.gds --run $$run --judged $(PNR_BUILD)/zillah_chip.gds \
	    --die $(DIE_SIZE) || failed=$$((failed + 1)); \
	  echo "== netlist against the one that equivalence proved in the $$grade MHz run"; \
	  python3 scripts/check_netlist.py $(HANDOFF)/zillah_chip.v --run $$run --def $(FINAL_DEF) || failed=$$((failed + 1)); \
	  echo "== constraints of the $$grade MHz grade on the routed netlist"; \
	  python3 scripts/check_sdc.py --sdc-dir $(HANDOFF)/sdc --grade $$grade --modes $(HANDOFF_MODES) \
	    --netlist $(HANDOFF)/zillah_chip.v --run $$run --work $(HANDOFF_CHECKS)/sdc_$$grade || failed=$$((failed + 1)); \
	done; \
	echo "== abstract against the pad table"; \
	CHECK_LEF=$(HANDOFF)/views/zillah_chip.lef CHECK_PADS=$(HANDOFF)/zillah_chip.pads.csv \
	  openroad -no_init -no_splash -exit scripts/check_lef_pins.tcl | grep "^check_lef_pins" || failed=$$((failed + 1)); \
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; \
	  echo "== $$corner parasitics on every net"; \
	  CHECK_CORNER=$$corner CHECK_NETLIST=$(HANDOFF)/zillah_chip.v CHECK_SPEF=$(HANDOFF)/spef/zillah_chip.$$corner.spef \
	    sta -no_init -no_splash -exit scripts/check_spef.tcl | grep "^check_spef" || failed=$$((failed + 1)); \
	  echo "== $$corner timing view against the flat chip at the $(LAYOUT_GRADE) MHz grade"; \
	  python3 scripts/check_liberty.py --corner $$corner --lib $(HANDOFF)/views/zillah_chip_$$corner.lib \
	    --netlist $(HANDOFF)/zillah_chip.v --spef $(HANDOFF)/spef/zillah_chip.$$corner.spef \
	    --sdc $(HANDOFF)/sdc/$(LAYOUT_GRADE)/zillah_chip.func.sdc --work $(HANDOFF_CHECKS)/liberty_$$corner \
	    || failed=$$((failed + 1)); \
	done; \
	echo "== manifest"; \
	for pair in $(HANDOFF_EXTRA); do cp $${pair%%=*} $(HANDOFF)/$${pair#*=} || failed=$$((failed + 1)); done; \
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_MANIFEST_FLAGS) || failed=$$((failed + 1)); \
	echo "handoff: $$failed failed"; test $$failed -eq 0

# Each of the project's own checks must fail on its deliberate bad input,
# and the layout checks for the reason that the input was spoiled for. The
# clock and IR cases are cut from the routed chip, or from the placed one
# where no routed chip is built (CI).
CASE_BUILD := $(BUILD)/cases
CASE_SOURCE_DEF = $(firstword $(wildcard $(FINAL_DEF)) $(CI_DEF))
CASE_SOURCE_SPEF = $(if $(wildcard $(FINAL_DEF)),$(FINAL_SPEF),-)

check-bad-inputs:
	@mkdir -p $(CASE_BUILD)
	@echo "== spare cell check on untied and missing spares"
	@python3 tests/cases/bad_defs.py spares_bad --out $(CASE_BUILD)/spares_bad.def
	@cd scripts && python3 check_spares.py ../$(CASE_BUILD)/spares_bad.def $(addprefix --lef ,$(CHECK_LEFS)) \
	  > ../$(CASE_BUILD)/spares_bad.log; status=$$?; tail -n 2 ../$(CASE_BUILD)/spares_bad.log; \
	  test $$status -eq 1 && grep -q "^check_spares: [0-9]* untied spare inputs" ../$(CASE_BUILD)/spares_bad.log
	@echo "== decap check on rows with empty gaps"
	@python3 tests/cases/bad_defs.py decap_bad --out $(CASE_BUILD)/decap_bad.def
	@cd scripts && python3 check_decap.py ../$(CASE_BUILD)/decap_bad.def $(addprefix --lef ,$(CHECK_LEFS)) \
	  > ../$(CASE_BUILD)/decap_bad.log; status=$$?; tail -n 2 ../$(CASE_BUILD)/decap_bad.log; \
	  test $$status -eq 1 && grep -q "gaps could take a decap cell" ../$(CASE_BUILD)/decap_bad.log
	@echo "== spare checks on an ECO DEF whose list of used spares leaves one out"
	@python3 tests/cases/bad_defs.py spares_used_unlisted --out $(CASE_BUILD)/spares_unlisted.def \
	  --used $(CASE_BUILD)/spares_unlisted.csv
	@cd scripts && python3 check_spares.py ../$(CASE_BUILD)/spares_unlisted.def $(addprefix --lef ,$(CHECK_LEFS)) \
	  --used ../$(CASE_BUILD)/spares_unlisted.csv > ../$(CASE_BUILD)/spares_unlisted.log; status=$$?; \
	  tail -n 2 ../$(CASE_BUILD)/spares_unlisted.log; \
	  test $$status -eq 1 && grep -q "^FAIL: spare_000_inv_1_2 is used but not on the list" ../$(CASE_BUILD)/spares_unlisted.log
	@$(PYTHON_EXE) scripts/spare_map.py $(CASE_BUILD)/spares_unlisted.def $(addprefix --lef ,$(CHECK_LEFS)) \
	  --used $(CASE_BUILD)/spares_unlisted.csv --out $(CASE_BUILD)/spares_unlisted.map.csv \
	  > $(CASE_BUILD)/spares_unlisted.map.log; status=$$?; tail -n 1 $(CASE_BUILD)/spares_unlisted.map.log; \
	  test $$status -eq 1 && grep -q "^spare_map: spare_000_inv_1_2 is used but not on the list" $(CASE_BUILD)/spares_unlisted.map.log
	@echo "== spare checks on the same DEF with both used spares listed, which pass"
	@python3 tests/cases/bad_defs.py spares_used_listed --out $(CASE_BUILD)/spares_listed.def \
	  --used $(CASE_BUILD)/spares_listed.csv
	@cd scripts && python3 check_spares.py ../$(CASE_BUILD)/spares_listed.def $(addprefix --lef ,$(CHECK_LEFS)) \
	  --used ../$(CASE_BUILD)/spares_listed.csv > ../$(CASE_BUILD)/spares_listed.log; status=$$?; \
	  tail -n 1 ../$(CASE_BUILD)/spares_listed.log; test $$status -eq 0
	@$(PYTHON_EXE) scripts/spare_map.py $(CASE_BUILD)/spares_listed.def $(addprefix --lef ,$(CHECK_LEFS)) \
	  --used $(CASE_BUILD)/spares_listed.csv --out $(CASE_BUILD)/spares_listed.map.csv \
	  > $(CASE_BUILD)/spares_listed.map.log; status=$$?; tail -n 1 $(CASE_BUILD)/spares_listed.map.log; \
	  test $$status -eq 0 && grep -q "spare_000_inv_1_2:sg13g2_inv_1" $(CASE_BUILD)/spares_listed.map.csv
	@echo "== four-state check with RAS# unknown"
	@$(MAKE) -s xcheck-bad
	@echo "== PCI bus checker on legal and bad bus sequences"
	@$(call bus_check_build,$(CASE_BUILD)/pci_bus_bad) tb/pci_bus.sv tests/cases/pci_bus_bad.sv \
	  > $(CASE_BUILD)/pci_bus_bad.build.log 2>&1 || { tail -20 $(CASE_BUILD)/pci_bus_bad.build.log; exit 1; }
	@$(CASE_BUILD)/pci_bus_bad/pci_bus_bad > $(CASE_BUILD)/pci_bus_bad.log 2>&1; status=$$?; \
	  grep "cases as expected\|MISMATCH" $(CASE_BUILD)/pci_bus_bad.log; \
	  test $$status -eq 0 && grep -q "^pci_bus_bad: \([0-9][0-9]*\) of \1 cases as expected" $(CASE_BUILD)/pci_bus_bad.log
	@echo "== clock check on a tree cut in front of an SRAM"
	@set -o pipefail; ROUTED_DEF=$(CASE_SOURCE_DEF) CASE_DEF=$(CASE_BUILD)/clock_cut_tree.def \
	  openroad -no_init -no_splash -exit tests/cases/clock_cut_tree.tcl | grep "^clock_cut_tree"
	@CHECK_DEF=$(CASE_BUILD)/clock_cut_tree.def CHECK_SPEF=$(CASE_SOURCE_SPEF) CHECK_SDC=$(CHECK_SDC) \
	  openroad -no_init -no_splash -exit scripts/check_clock.tcl > $(CASE_BUILD)/clock_cut_tree.log; \
	  status=$$?; grep "^check_clock" $(CASE_BUILD)/clock_cut_tree.log; \
	  test $$status -eq 1 && grep -q "^check_clock: FAIL, [0-9]* clock pins have no arrival" $(CASE_BUILD)/clock_cut_tree.log
	@echo "== clock check on one SRAM clocked late through delay cells"
	@set -o pipefail; ROUTED_DEF=$(CASE_SOURCE_DEF) CASE_DEF=$(CASE_BUILD)/clock_late_sram.def \
	  openroad -no_init -no_splash -exit tests/cases/clock_late_sram.tcl | grep "^clock_late_sram"
	@CHECK_DEF=$(CASE_BUILD)/clock_late_sram.def CHECK_SPEF=$(CASE_SOURCE_SPEF) CHECK_SDC=$(CHECK_SDC) \
	  openroad -no_init -no_splash -exit scripts/check_clock.tcl > $(CASE_BUILD)/clock_late_sram.log; \
	  status=$$?; grep "^check_clock" $(CASE_BUILD)/clock_late_sram.log; \
	  test $$status -eq 1 && grep -q "^check_clock: FAIL, skew above" $(CASE_BUILD)/clock_late_sram.log \
	  && grep -q "^check_clock: latest sink [0-9.]* ns at [^ ]*u_macro/A_CLK (rise)$$" $(CASE_BUILD)/clock_late_sram.log
	@echo "== IR check on a core grid cut from its supply pads"
	@set -o pipefail; ROUTED_DEF=$(CASE_SOURCE_DEF) CASE_DEF=$(CASE_BUILD)/ir_cut_pads.def \
	  openroad -no_init -no_splash -exit tests/cases/ir_cut_pads.tcl | grep "^ir_cut_pads"
	@CHECK_DEF=$(CASE_BUILD)/ir_cut_pads.def CHECK_SPEF=$(CASE_SOURCE_SPEF) CHECK_SDC=$(CHECK_SDC) CHECK_ACTIVITY=$(IR_ACTIVITY) \
	  CHECK_DIR=$(CASE_BUILD)/ir openroad -no_init -no_splash -exit scripts/check_ir.tcl > $(CASE_BUILD)/ir_cut_pads.log; \
	  status=$$?; grep "^check_ir" $(CASE_BUILD)/ir_cut_pads.log; \
	  test $$status -eq 1 && grep -q "^check_ir: FAIL, VDD: parts of the grid have no path to the pad sources" $(CASE_BUILD)/ir_cut_pads.log
	@echo "== antenna check on a gate without a diode"
	@$(MAKE) -s $(ANTENNA_BUILD)/layered.drc
	@python3 tests/cases/antenna_bad.py --out $(CASE_BUILD)/antenna_bad.gds
	@$(call antenna_deck,$(CASE_BUILD)/antenna_bad.gds,antenna_bad,$(CASE_BUILD)/antenna_bad.lyrdb,$(CASE_BUILD)/antenna_bad.run.log)
	@python3 scripts/check_antenna.py $(CASE_BUILD)/antenna_bad.lyrdb $(CASE_BUILD)/antenna_bad.run.log \
	  > $(CASE_BUILD)/antenna_bad.log; status=$$?; tail -n 2 $(CASE_BUILD)/antenna_bad.log; \
	  test $$status -eq 1 && grep -q "^check_antenna: FAIL, 1 gates over" $(CASE_BUILD)/antenna_bad.log \
	  && grep -q "^check_antenna: gate polygon: (0.9,0;0.9,1;1.1,1;1.1,0) ratio 500" $(CASE_BUILD)/antenna_bad.log
	@echo "== release record check on spoiled rebuilds"
	@$(MAKE) -s release-check-bad
	@echo "check-bad-inputs: every check failed on its bad input"

# Each hand-off read-back must fail on a spoiled copy of its item. These run
# on a built hand-off folder, after make signoff or make handoff. The
# constraint cases read the functional mode alone, of the layout's grade.
HANDOFF_CASES := $(BUILD)/cases/handoff
CASE_SDC = python3 scripts/check_sdc.py --sdc-dir $(HANDOFF_CASES)/$(1) --grade $(LAYOUT_GRADE) --modes $(2) \
  --netlist $(HANDOFF)/zillah_chip.v --run $(SIGNOFF_RUN) --work $(HANDOFF_CASES)/$(1)_work

# Run a read-back that must fail with a line matching PATTERN: $(call must_fail,NAME,PATTERN,COMMAND)
must_fail = { $(3); } > $(HANDOFF_CASES)/$(1).log 2>&1; status=$$?; grep "^[a-z_]*: FAIL" $(HANDOFF_CASES)/$(1).log; \
  test $$status -ne 0 && grep -q $(2) $(HANDOFF_CASES)/$(1).log

handoff-bad-inputs:
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	@echo "== pad table with the row of pci_ad[5] dropped"
	@python3 tests/cases/handoff_bad.py pads_dropped $(HANDOFF)/zillah_chip.pads.csv --out $(HANDOFF_CASES)/pads_dropped.csv
	@$(call must_fail,pads_dropped,"gen_pci_ad\[5\].u_pad appears 0 times",\
	  python3 scripts/pad_table.py $(FINAL_DEF) $(PAD_LEFS) --check $(HANDOFF_CASES)/pads_dropped.csv)
	@echo "== abstract against a pad table with pci_ad[5] moved one pitch"
	@python3 tests/cases/handoff_bad.py pads_moved $(HANDOFF)/zillah_chip.pads.csv --out $(HANDOFF_CASES)/pads_moved.csv
	@$(call must_fail,pads_moved,"pin pci_ad\[5\] shape .* lies on no bond pad",\
	  CHECK_LEF=$(HANDOFF)/views/zillah_chip.lef CHECK_PADS=$(HANDOFF_CASES)/pads_moved.csv \
	  openroad -no_init -no_splash -exit scripts/check_lef_pins.tcl)
	@echo "== spare map of untied and missing spares"
	@python3 tests/cases/bad_defs.py spares_bad --out $(HANDOFF_CASES)/spares_bad.def
	@$(call must_fail,spares_bad,"spare_000_inv_1_1/A is not tied",\
	  $(PYTHON_EXE) scripts/spare_map.py $(HANDOFF_CASES)/spares_bad.def $(addprefix --lef ,$(CHECK_LEFS)) \
	  --out $(HANDOFF_CASES)/spares_bad.csv)
	@echo "== slow parasitics with one loaded net removed"
	@python3 tests/cases/handoff_bad.py spef_missing_net $(HANDOFF)/spef/zillah_chip.slow.spef \
	  --out $(HANDOFF_CASES)/spef_missing_net.spef
	@$(call must_fail,spef_missing_net,"1 others",\
	  CHECK_CORNER=slow CHECK_NETLIST=$(HANDOFF)/zillah_chip.v CHECK_SPEF=$(HANDOFF_CASES)/spef_missing_net.spef \
	  sta -no_init -no_splash -exit scripts/check_spef.tcl)
	@echo "== slow parasitics of the two runs with one capacitance changed in the $(LAYOUT_GRADE) MHz run's"
	@python3 tests/cases/handoff_bad.py spef_changed $(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
	  --out $(HANDOFF_CASES)/spef_changed.spef
	@$(call must_fail,spef_changed,"slow: .* are not the same",\
	  $(call same_parasitics,slow,$(HANDOFF_CASES)/spef_changed.spef,$(GRADE_RUN_133)/parasitics/slow_1p08V_125C.spef))
	@echo "== slow timing view checked at the fast corner"
	@$(call must_fail,liberty_wrong_corner,"pci_clk_to_pci_ad0 max: .* MISMATCH",\
	  python3 scripts/check_liberty.py --corner fast --lib $(HANDOFF)/views/zillah_chip_slow.lib \
	  --netlist $(HANDOFF)/zillah_chip.v --spef $(HANDOFF)/spef/zillah_chip.fast.spef \
	  --sdc $(HANDOFF)/sdc/$(LAYOUT_GRADE)/zillah_chip.func.sdc --work $(HANDOFF_CASES)/liberty_wrong_corner)
	@echo "== netlist with the inputs of one NAND swapped"
	@python3 tests/cases/handoff_bad.py netlist_edited $(HANDOFF)/zillah_chip.v --out $(HANDOFF_CASES)/netlist_edited.v
	@$(call must_fail,netlist_edited,"differs from",\
	  python3 scripts/check_netlist.py $(HANDOFF_CASES)/netlist_edited.v --run $(SIGNOFF_RUN) --def $(FINAL_DEF))
	@echo "== constraints with a budget on a port that the chip lacks"
	@python3 tests/cases/handoff_bad.py sdc_unknown_port $(HANDOFF)/sdc --out $(HANDOFF_CASES)/sdc_unknown_port
	@$(call must_fail,sdc_unknown_port,"func: Warning .* port 'pci_lock_n' not found",\
	  $(call CASE_SDC,sdc_unknown_port,$(HANDOFF_MODES)))
	@echo "== constraints of the $(LAYOUT_GRADE) MHz grade whose entry file names the other grade's period"
	@python3 tests/cases/handoff_bad.py sdc_wrong_period $(HANDOFF)/sdc --grade $(LAYOUT_GRADE) \
	  --out $(HANDOFF_CASES)/sdc_wrong_period
	@$(call must_fail,sdc_wrong_period,"func: here only: create_clock -name core_clk -period",\
	  $(call CASE_SDC,sdc_wrong_period,func))
	@echo "== constraints with the warning of the PCI crossing, which pass"
	@python3 tests/cases/handoff_bad.py sdc_crossing_warning $(HANDOFF)/sdc --grade $(LAYOUT_GRADE) \
	  --out $(HANDOFF_CASES)/sdc_crossing_warning
	@$(call CASE_SDC,sdc_crossing_warning,func) > $(HANDOFF_CASES)/sdc_crossing_warning.log 2>&1; status=$$?; \
	  tail -n 1 $(HANDOFF_CASES)/sdc_crossing_warning.log; \
	  test $$status -eq 0 && grep -q "^check_sdc: accepted 1 STA-1010 warnings" $(HANDOFF_CASES)/sdc_crossing_warning.log
	@echo "== constraints with the warning of the PCI crossing and another warning"
	@python3 tests/cases/handoff_bad.py sdc_other_warning $(HANDOFF)/sdc --grade $(LAYOUT_GRADE) \
	  --out $(HANDOFF_CASES)/sdc_other_warning
	@$(call must_fail,sdc_other_warning,"func: Warning .* port 'pci_lock_n' not found",\
	  $(call CASE_SDC,sdc_other_warning,func))
	@grep -q "^check_sdc: accepted 1 STA-1010 warnings" $(HANDOFF_CASES)/sdc_other_warning.log
	@echo "== constraints with the PCI crossing unbounded from core_clk"
	@python3 tests/cases/handoff_bad.py sdc_unbounded_crossing $(HANDOFF)/sdc --grade $(LAYOUT_GRADE) \
	  --out $(HANDOFF_CASES)/sdc_unbounded_crossing
	@$(call must_fail,sdc_unbounded_crossing,"func: .* crossing is not bounded both ways",\
	  $(call CASE_SDC,sdc_unbounded_crossing,func))
	@echo "== GDS before seal ring and fill"
	@$(call must_fail,gds_unsealed,"no seal ring",\
	  $(PYTHON_EXE) scripts/check_gds.py $(PNR_BUILD)/gds/merged.gds --run $(SIGNOFF_RUN) \
	  --judged $(PNR_BUILD)/zillah_chip.gds --die $(DIE_SIZE))
	@echo "== manifest of an empty folder"
	@mkdir -p $(HANDOFF_CASES)/empty
	@$(call must_fail,manifest_empty,"items missing",python3 scripts/handoff_manifest.py $(HANDOFF_CASES)/empty)
	@echo "handoff-bad-inputs: every read-back failed on its spoiled item"

model:
	@echo "model: all models and variants behaved as expected"

clean:
	rm -rf $(BUILD)/*

# Simulation rules

# Verilator's options and harnesses, built by Poppy
POPPY ?= poppy
VERILATE ?= $(POPPY) verilate
SIM_JOBS ?= 3

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
CELL_MODELS := $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := tb/pci_pkg.sv tb/rv32_asm.sv tb/ref_model.sv tb/pci_bus.sv \
  tb/pci_master_bfm.sv tb/pci_target_bfm.sv tb/sdram_model.sv tb/zillah_tb.sv
OWN_MODELS := tb/models/sg13g2_IOPadIn.v

# the chip bench's SRAM models, with the pin checks that its runs report
BENCH_MODELS := tb/models/sram_macros.v

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/zillah_tb
BENCH_RUNS := workload refill program snoop boot_full discard reset_core reset_pci errors random.1 random.2 models read_stream perr

# kit files are libraries, so that the own pad model takes precedence
VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -O1 --build-jobs $(SIM_JOBS) -y rtl \
  $(addprefix -v ,$(SRAM_MODELS) $(CELL_MODELS))

# The runs stay out of .PHONY, which would skip the pattern rule below
.PHONY: bench bench-build xcheck xcheck-bad

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(RTL_FILES) $(BENCH_FILES) $(OWN_MODELS) $(BENCH_MODELS) tools/sim.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATE) $(VERILATOR_FLAGS) --top-module zillah_tb --Mdir $(BENCH_DIR)/obj -o zillah_tb \
	  $(OWN_MODELS) $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; false)

# one run: build/bench/NAME.log, passing when its last line before the
# simulator's own report is BENCH PASS
bench-%: $(BENCH_BIN)
	@echo "bench $*"
	@$(BENCH_BIN) +test=$(firstword $(subst ., ,$*)) $(if $(word 2,$(subst ., ,$*)),+seed=$(word 2,$(subst ., ,$*))) \
	  +period_ns=7.5 > $(BENCH_DIR)/$*.log 2>&1; \
	  grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL\|%Error" $(BENCH_DIR)/$*.log \
	  && echo "  pass ($$(grep FIGURE $(BENCH_DIR)/$*.log | tr '\n' ' '))" \
	  || (grep -m 3 "ERROR\|%Error" $(BENCH_DIR)/$*.log; echo "  FAIL, see $(BENCH_DIR)/$*.log"; false)

bench: $(BENCH_BIN)
	@failed=0; for run in $(BENCH_RUNS); do $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed=$$((failed + 1)); done; \
	  echo "bench: $$failed of $(words $(BENCH_RUNS)) runs failed"; test $$failed -eq 0

# four-state check: no control output unknown after reset
XCHECK_DIR ?= $(BENCH_DIR)/xcheck
XCHECK_ARGS ?=

xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(POPPY) sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top xcheck_tb --seed 1 --threads 1 --build-threads $(SIM_JOBS) \
	  $(addprefix -v ,$(SRAM_MODELS) $(CELL_MODELS)) $(OWN_MODELS) $(RTL_FILES) tb/pci_bus.sv tb/xcheck_tb.sv $(XCHECK_ARGS) \
	  > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; tail -5 $(XCHECK_DIR)/xcheck.log; \
	  test $$status -eq 0 && tail -1 $(XCHECK_DIR)/xcheck.log | grep -qx "XCHECK PASS"

# the same check with RAS# held unknown must fail
xcheck-bad:
	! $(MAKE) -s xcheck XCHECK_DIR=$(BENCH_DIR)/xcheck_bad XCHECK_ARGS=+bad_input
	grep -q "unknown control output" $(BENCH_DIR)/xcheck_bad/xcheck.log

# Unit benches, one top module each in tb/unit, built like the chip bench
UNIT_BENCHES := $(sort $(basename $(notdir $(wildcard tb/unit/*_tb.sv))))
UNIT_SUPPORT := tb/unit/pci_unit_bus.sv tb/unit/sdram_unit_model.sv
UNIT_DIR := build/unit

.PHONY: unit

# one unit bench: build/unit/NAME/run.log, passing when the simulator exits
# cleanly, its last line begins with PASS and no line reports a failure
unit-%: $(RTL_FILES) $(UNIT_SUPPORT) $(OWN_MODELS) tools/sim.mk
	@mkdir -p $(UNIT_DIR)/$*
	@$(VERILATE) $(VERILATOR_FLAGS) --top-module $* --Mdir $(UNIT_DIR)/$*/obj -o $* \
	  $(OWN_MODELS) $(RTL_FILES) $(UNIT_SUPPORT) tb/unit/$*.sv > $(UNIT_DIR)/$*/build.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/$*/build.log; echo "unit $*: build FAIL"; false; }
	@$(UNIT_DIR)/$*/obj/$* > $(UNIT_DIR)/$*/run.log 2>&1; status=$$?; \
	  last=$$(grep -v '^- ' $(UNIT_DIR)/$*/run.log | tail -1); \
	  if test $$status -eq 0 && echo "$$last" | grep -q "^PASS" && ! grep -q "FAIL\|%Error" $(UNIT_DIR)/$*/run.log; \
	  then echo "unit $*: $$last"; \
	  else grep -m 3 "FAIL\|%Error" $(UNIT_DIR)/$*/run.log; echo "unit $*: FAIL, see $(UNIT_DIR)/$*/run.log"; false; fi

# Build and run four benches at a time, each on one core; a bench passes
# only with its own PASS line, so one that crashes counts as failed
UNIT_JOBS ?= 4

unit:
	@mkdir -p $(UNIT_DIR)
	@$(MAKE) -s -k -j $(UNIT_JOBS) -f $(firstword $(MAKEFILE_LIST)) SIM_JOBS=1 $(addprefix unit-,$(UNIT_BENCHES)) \
	  2>&1 | tee $(UNIT_DIR)/summary.log; \
	  passed=$$(grep -c "^unit [a-z_]*: PASS" $(UNIT_DIR)/summary.log); \
	  echo "unit: $$passed of $(words $(UNIT_BENCHES)) benches passed"; test $$passed -eq $(words $(UNIT_BENCHES))

# Lint of the core without its pad ring. Waived warnings stand one a line,
# each with its reason, in LINT_WAIVERS.
LINT_WAIVERS := tools/lint_waivers.vlt

.PHONY: lint

lint:
	$(VERILATE) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  --top-module zillah_core +define+FUNCTIONAL $(LINT_WAIVERS) \
	  $(filter-out rtl/zillah_chip.sv,$(RTL_FILES)) \
	  $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,$(addsuffix .v,$(SRAM_MASTERS))) \
	  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Scan shift simulation of a laid-out netlist: $(call scan_sim_build,FOLDER),
# followed by the sources, builds FOLDER/scan_sim
SCAN_JOBS ?= 4

scan_sim_build = $(VERILATE) --binary --timing -j $(SCAN_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
  -Wno-MULTIDRIVEN -DFUNCTIONAL --top-module scan_shift_tb --Mdir $(1) -o scan_sim

# PCI bus checker on its legal and bad sequences: $(call bus_check_build,FOLDER),
# followed by the sources, builds FOLDER/pci_bus_bad
bus_check_build = $(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module pci_bus_bad --Mdir $(1) -o pci_bus_bad

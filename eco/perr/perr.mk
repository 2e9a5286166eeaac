# Release 1.1: PERR# of the bridge's own writes, in metal on release 1.0

ECO_PERR := $(BUILD)/eco_perr
ECO_PERR_SRC := $(ECO_PERR)/src
ECO_PERR_PNR := $(ECO_PERR)/pnr
ECO_PERR_CONFIG := signoff/zillah_chip_perr.toml
ECO_PERR_RUN := $(ECO_PERR)/signoff/zillah_chip_perr
ECO_PERR_PATCHES := $(wildcard eco/perr/*.patch)
ECO_PERR_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_PERR)/design.json"))["files"]))')

.PHONY: eco-perr-src eco-perr-base eco-perr-synth eco-perr-layout eco-perr-gds eco-perr-xor eco-perr-checks \
  eco-perr-handoff eco-perr-bus-check eco-perr-bad-inputs signoff-eco

eco-perr-src: $(ECO_PERR)/design.json
eco-perr-synth: $(ECO_PERR)/synth/zillah_chip.v
eco-perr-layout: $(ECO_PERR_PNR)/zillah_chip.def
eco-perr-gds: $(ECO_PERR_PNR)/zillah_chip.gds

# Copy the committed project and apply the patches to the copy, again
# whenever a committed file changes. A copied
# file whose content is unchanged since the last copy gets back its date,
# so that only a changed patch redoes what it feeds. Sign-off runs at the
# project's root, so the copy's design file is written again with paths
# from the root.
$(ECO_PERR)/design.json: $(ECO_PERR_PATCHES) $(shell git ls-files 2>/dev/null)
	rm -rf $(ECO_PERR_SRC) && mkdir -p $(ECO_PERR_SRC)
	git ls-files -z | xargs -0 cp --parents -t $(ECO_PERR_SRC)
	for patch in $(ECO_PERR_PATCHES); do \
	  echo "applying $$patch"; patch -s -p1 -d $(ECO_PERR_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_PERR_SRC) && python3 $(CURDIR)/scripts/hold_dates.py ../dates.json $$(find . -path ./build -prune -o -type f -print)
	python3 eco/perr/design_paths.py $(ECO_PERR_SRC)/design.json $(ECO_PERR_SRC) > $@

# Build the 1.0 chip from the unchanged files and hold it to the release record
eco-perr-base: pnr-gds
	python3 eco/perr/check_base.py runs/release_1.0.rst $(SYNTH_NETLIST) $(FINAL_DEF)

# Synthesize the patched RTL as the reference netlist of 1.1, by the 1.0
# synthesis rule in a make of its own
ifneq ($(SYNTH_BUILD),$(ECO_PERR)/synth)
ifneq ($(PNR_BUILD),$(ECO_PERR_PNR))
$(ECO_PERR)/synth/zillah_chip.v: $(ECO_PERR)/design.json $(wildcard $(ECO_PERR_SRC)/rtl/*.sv) tools/synth.tcl tools/synth.mk
	$(MAKE) synth SYNTH_BUILD=$(ECO_PERR)/synth RTL_FILES="$(ECO_PERR_RTL)"

# Reconnect the spares on the 1.0 routed chip and route the touched nets
$(ECO_PERR_PNR)/zillah_chip.def: eco/perr/eco.tcl $(FLOW_COMMON) $(PNR_BUILD)/zillah_chip.odb $(ECO_PERR)/synth/zillah_chip.v
	mkdir -p $(ECO_PERR_PNR)
	ECO_BUILD=$(ECO_PERR_PNR) $(call pnr_stage,eco/perr/eco.tcl,$(ECO_PERR_PNR)/eco.log)
	cp $(PNR_BUILD)/scan_chains.txt $(PNR_BUILD)/spare_cells.csv $(PNR_BUILD)/pad_positions.csv $(ECO_PERR_PNR)/

# Stream, seal and fill the patched chip by the 1.0 rules, in a make of its
# own that takes the patched DEF as built. That make's -o also takes the
# DEF as older than every GDS, so the GDS steps start from an empty folder.
# The Activ and GatPoly fill are taken from the 1.0 GDS.
$(ECO_PERR_PNR)/zillah_chip.gds: $(ECO_PERR_PNR)/zillah_chip.def flow/gds.py flow/fill.py $(PNR_BUILD)/zillah_chip.gds
	rm -rf $(ECO_PERR_PNR)/gds
	$(MAKE) -o $(ECO_PERR_PNR)/zillah_chip.def PNR_BUILD=$(ECO_PERR_PNR) FILL_FLAGS="--base-fill $(PNR_BUILD)/zillah_chip.gds" $@
endif
endif

# Compare the 1.1 GDS with 1.0's layer by layer. The layers that differ are
# the masks of the stepping, and a difference on any layer but Metal1 to
# Metal5 and Via1 to Via4 fails.
ECO_PERR_XOR := $(ECO_PERR)/xor
RELEASE_GDS := $(PNR_BUILD)/zillah_chip.gds

eco-perr-xor: $(ECO_PERR_XOR)/masks.csv

$(ECO_PERR_XOR)/masks.csv: scripts/gds_xor.py $(RELEASE_GDS) $(ECO_PERR_PNR)/zillah_chip.gds
	@mkdir -p $(ECO_PERR_XOR)
	set -o pipefail; $(PYTHON_EXE) scripts/gds_xor.py $(RELEASE_GDS) $(ECO_PERR_PNR)/zillah_chip.gds zillah_chip \
	  --csv $(ECO_PERR_XOR)/layers.csv --masks $@.new --threads 4 | tee $(ECO_PERR_XOR)/xor.log
	mv $@.new $@

# The layer XOR must fail on a moved cell and on a cell changed in place,
# and pass on a metal-only change
ECO_CASES := $(CASE_BUILD)/eco_perr

eco-perr-bad-inputs: $(RELEASE_GDS)
	@rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)
	@echo "== layer XOR on a copy with one standard cell moved one site"
	@$(PYTHON_EXE) tests/cases/gds_moved_cell.py moved_cell $(RELEASE_GDS) --out $(ECO_CASES)/moved_cell.gds
	@$(PYTHON_EXE) scripts/gds_xor.py $(RELEASE_GDS) $(ECO_CASES)/moved_cell.gds zillah_chip \
	  --csv $(ECO_CASES)/moved_cell.csv --masks $(ECO_CASES)/moved_cell.masks.csv > $(ECO_CASES)/moved_cell.log; \
	  status=$$?; grep "^FAIL" $(ECO_CASES)/moved_cell.log; \
	  test $$status -eq 1 && grep -q "^FAIL: Activ.drawing (1/0) differs" $(ECO_CASES)/moved_cell.log \
	  && grep -q "^FAIL: GatPoly.drawing (5/0) differs" $(ECO_CASES)/moved_cell.log
	@echo "== layer XOR on a copy with the inverter's layout changed in place"
	@$(PYTHON_EXE) tests/cases/gds_moved_cell.py cell_edited $(RELEASE_GDS) --out $(ECO_CASES)/cell_edited.gds
	@$(PYTHON_EXE) scripts/gds_xor.py $(RELEASE_GDS) $(ECO_CASES)/cell_edited.gds zillah_chip \
	  --csv $(ECO_CASES)/cell_edited.csv --masks $(ECO_CASES)/cell_edited.masks.csv > $(ECO_CASES)/cell_edited.log; \
	  status=$$?; grep "^FAIL" $(ECO_CASES)/cell_edited.log; \
	  test $$status -eq 1 && grep -q "^FAIL: GatPoly.drawing (5/0) differs" $(ECO_CASES)/cell_edited.log
	@echo "== layer XOR on a copy with one Metal2 rectangle added, which passes"
	@$(PYTHON_EXE) tests/cases/gds_moved_cell.py metal2_added $(RELEASE_GDS) --out $(ECO_CASES)/metal2_added.gds
	@$(PYTHON_EXE) scripts/gds_xor.py $(RELEASE_GDS) $(ECO_CASES)/metal2_added.gds zillah_chip \
	  --csv $(ECO_CASES)/metal2_added.csv --masks $(ECO_CASES)/metal2_added.masks.csv > $(ECO_CASES)/metal2_added.log; \
	  status=$$?; tail -n 2 $(ECO_CASES)/metal2_added.log; \
	  test $$status -eq 0 && test "$$(cut -d, -f1 $(ECO_CASES)/metal2_added.masks.csv | tr '\n' ' ')" = "mask Metal2 "
	@echo "eco-perr-bad-inputs: the layer XOR failed on both bad inputs and passed on the metal-only one"

# The project's own checks and the hand-off on the 1.1 layout, by the 1.0
# rules with the patched RTL and the list of used spares
ECO_PERR_LAYOUT = -o $(ECO_PERR_PNR)/zillah_chip.def PNR_BUILD=$(ECO_PERR_PNR) AS_BUILT="-o $(ECO_PERR_PNR)/zillah_chip.def" \
  SPARE_USED=$(ECO_PERR_PNR)/spares_used.csv CHECK_BUILD=$(ECO_PERR)/checks SCAN_BUILD=$(ECO_PERR)/scan \
  XCHECK_DIR=$(ECO_PERR)/xcheck IR_ACTIVITY=$(ECO_PERR_RUN)/activity/activity.tcl

eco-perr-checks: $(ECO_PERR)/design.json
	$(MAKE) checks $(ECO_PERR_LAYOUT) RTL_FILES="$(ECO_PERR_RTL)"

eco-perr-handoff: $(ECO_PERR)/xor/masks.csv
	$(MAKE) handoff $(ECO_PERR_LAYOUT) HANDOFF=$(ECO_PERR)/handoff HANDOFF_CHECKS=$(ECO_PERR)/handoff_checks \
	  SIGNOFF_RUN=$(ECO_PERR_RUN) HANDOFF_EXTRA="$(ECO_PERR)/xor/masks.csv=zillah_chip.masks.csv \
	  $(ECO_PERR_PNR)/spares_used.csv=zillah_chip.spares_used.csv" \
	  HANDOFF_MANIFEST_FLAGS="--eco --config $(ECO_PERR_CONFIG) --layout $(ECO_PERR_PNR)"

# Release 1.1 from a clean checkout: the 1.0 chip held to its record, the
# ECO, the mask list, sign-off, the bad inputs of the ECO's checks, the own
# checks and the hand-off. The antenna deck runs beside the sign-off
# command, on a core of its own.
signoff-eco: eco-perr-base $(ECO_PERR_PNR)/zillah_chip.gds
	@mkdir -p $(ECO_PERR)/checks/antenna
	status=0; \
	$(MAKE) eco-perr-xor || status=1; \
	$(MAKE) -s $(ECO_PERR_LAYOUT) $(ECO_PERR)/checks/antenna/antenna.lyrdb > $(ECO_PERR)/checks/antenna/make.log 2>&1 & deck=$$!; \
	signoff run $(ECO_PERR_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_PERR_RUN) || status=1; \
	$(MAKE) eco-perr-bad-inputs || status=1; \
	$(MAKE) eco-perr-bus-check || status=1; \
	wait $$deck; \
	$(MAKE) eco-perr-checks || status=1; \
	$(MAKE) eco-perr-handoff || status=1; \
	exit $$status

# Play the bus checker's legal and bad sequences, PERR# among them, with
# the patched checker and test. At least 18 PERR# cases must be among them.
ECO_PERR_CASES := $(ECO_PERR)/cases

eco-perr-bus-check: $(ECO_PERR)/design.json
	@mkdir -p $(ECO_PERR_CASES)
	@echo "== PCI bus checker on legal and bad bus sequences, PERR# included"
	@$(call bus_check_build,$(ECO_PERR_CASES)/pci_bus_bad) $(ECO_PERR_SRC)/tb/pci_bus.sv \
	  $(ECO_PERR_SRC)/tests/cases/pci_bus_bad.sv > $(ECO_PERR_CASES)/pci_bus_bad.build.log 2>&1 \
	  || { tail -20 $(ECO_PERR_CASES)/pci_bus_bad.build.log; exit 1; }
	@$(ECO_PERR_CASES)/pci_bus_bad/pci_bus_bad > $(ECO_PERR_CASES)/pci_bus_bad.log 2>&1; status=$$?; \
	  grep "cases as expected\|MISMATCH" $(ECO_PERR_CASES)/pci_bus_bad.log; \
	  test $$status -eq 0 && grep -q "^pci_bus_bad: \([0-9][0-9]*\) of \1 cases as expected" $(ECO_PERR_CASES)/pci_bus_bad.log \
	  && test $$(grep -c "PERR#.* ok$$" $(ECO_PERR_CASES)/pci_bus_bad.log) -ge 18

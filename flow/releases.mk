# Rebuilds of past releases

RELEASE ?= 1.0
RELEASES := 1.0 1.1
RELEASE_SRC = $(BUILD)/release/$(RELEASE)/src

# Release 1.0
RELEASE_COMMIT_1.0 := f972975a885606abf0d6d6bcb8fe607c3365a0e5
RELEASE_GOALS_1.0 := synth pnr-final
RELEASE_RECORDS_1.0 := runs/release_1.0.rst

# Release 1.1. The ECO reads the 1.0 routed database, for which that commit
# has no rule of its own, so the 1.0 chip is built by an earlier make.
RELEASE_COMMIT_1.1 := 2a2903bbcd2fea3050987532e54660e9810b00e5
RELEASE_GOALS_1.1 := pnr-final eco-perr-synth eco-perr-layout
RELEASE_RECORDS_1.1 := runs/release_1.0.rst runs/release_1.1.rst

# The old make must see the shell's environment alone, so this make's flags,
# command line and exports are cleared for it. PNR_THREADS is cleared too,
# so that the thread count pinned by that commit holds: its layouts repeat
# exactly at that count only.
RELEASE_CLEARED = MAKEFLAGS MFLAGS MAKELEVEL PNR_THREADS $(filter-out SHELL,\
  $(foreach name,$(.VARIABLES),$(if $(filter command file override,$(firstword $(origin $(name)))),$(name))))
RELEASE_MAKE = env $(addprefix -u ,$(RELEASE_CLEARED)) $(MAKE) -C $(RELEASE_SRC)

.PHONY: release-build release-check release-check-bad

# Hold the work tree's netlist and DEF to every record of the release
release_check = status=0; \
  for record in $(RELEASE_RECORDS_$(RELEASE)); do \
    echo "== $(RELEASE_SRC) against $$record"; \
    python3 scripts/check_release.py $$record $(RELEASE_SRC) || status=1; \
  done; \
  test $$status -eq 0 && echo "release-check: the rebuild of $(RELEASE) matches its record"

release-build:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release-build: no release $(RELEASE), only $(RELEASES)"; exit 1; }
	@echo "== work tree of $(RELEASE) at $(RELEASE_COMMIT_$(RELEASE))"
	git worktree remove --force $(RELEASE_SRC) 2>/dev/null || true
	rm -rf $(RELEASE_SRC)
	git worktree prune
	git worktree add --detach $(RELEASE_SRC) $(RELEASE_COMMIT_$(RELEASE))
	mkdir $(RELEASE_SRC)/build
	@for goal in $(RELEASE_GOALS_$(RELEASE)); do \
	  echo "== make $$goal in $(RELEASE_SRC)"; \
	  $(RELEASE_MAKE) $$goal || exit 1; \
	done
	@$(release_check)

release-check:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release-check: no release $(RELEASE), only $(RELEASES)"; exit 1; }
	@$(release_check)

# The record check must fail on a changed netlist, a wrong digest, a
# missing DEF and a row that it cannot read, and pass on the stand-in files
# that the copied record names
RELEASE_CASES := $(BUILD)/cases/release

# $(call release_case,CASE,STATUS,PATTERN)
release_case = python3 tests/cases/release_bad.py $(1) runs/release_1.0.rst --out $(RELEASE_CASES)/$(1) && \
  { python3 scripts/check_release.py $(RELEASE_CASES)/$(1)/release.rst $(RELEASE_CASES)/$(1) \
  > $(RELEASE_CASES)/$(1).log; status=$$?; tail -n 1 $(RELEASE_CASES)/$(1).log; \
  test $$status -eq $(2) && grep -q $(3) $(RELEASE_CASES)/$(1).log; }

release-check-bad:
	@rm -rf $(RELEASE_CASES) && mkdir -p $(RELEASE_CASES)
	@echo "== release check on a netlist with a line added"
	@$(call release_case,netlist_changed,1,"^  found    [0-9a-f]*  MISMATCH$$")
	@echo "== release check on a record with a wrong DEF digest"
	@$(call release_case,digest_wrong,1,"^check_release: FAIL.* 1 of 2 files differ from")
	@echo "== release check with the DEF missing"
	@$(call release_case,def_missing,1,"^  found    no file$$")
	@echo "== release check on a record with a digest cut short"
	@$(call release_case,digest_short,1,"cannot read a path and a SHA-256 from the row")
	@echo "== release check on the stand-in files, which pass"
	@$(call release_case,standin,0,"^check_release: PASS")
	@echo "release-check-bad: the release check failed on every bad input"

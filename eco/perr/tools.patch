--- a/tools/sim.mk
+++ b/tools/sim.mk
@@ -24,7 +24,7 @@
 
 BENCH_DIR := build/bench
 BENCH_BIN := $(BENCH_DIR)/obj/zillah_tb
-BENCH_RUNS := workload refill program snoop boot_full discard reset_core reset_pci errors random.1 random.2 models read_stream
+BENCH_RUNS := workload refill program snoop boot_full discard reset_core reset_pci errors random.1 random.2 models read_stream perr
 
 # kit files are libraries, so that the own pad model takes precedence
 VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
@@ -107,7 +107,7 @@
 # each with its reason, in LINT_WAIVERS, and the one that release 1.0 alone
 # needs in LINT_WAIVERS_1_0, which the 1.1 copy leaves empty.
 LINT_WAIVERS := tools/lint_waivers.vlt
-LINT_WAIVERS_1_0 := tools/lint_waivers_1_0.vlt
+LINT_WAIVERS_1_0 :=
 
 .PHONY: lint
 

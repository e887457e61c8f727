# Functional ECO chitose_sdh-feco: testbench runs and the reset latency check

FECO_DESIGN      = designs/chitose_sdh_feco.json
FECO_BENCH_DIR   = $(FECO_DIR)/bench
FECO_BENCH_JOBS ?= 4
FECO_LATENCY_DIR = $(FECO_DIR)/reset_latency

.PHONY: feco-bench feco-reset-latency feco-reset-latency-cases

# Every bench run of the revision's design description, seed 1, on the
# patched RTL, built and judged as the seed regression does
feco-bench: feco-src
	@python3 scripts/seed_regression.py --design feco=$(FECO_DESIGN) --seeds 1 \
	   $(addprefix --models ,$(SEED_MODELS)) --build-cache $(FECO_BENCH_DIR)/builds --jobs $(FECO_BENCH_JOBS) \
	   --work $(FECO_BENCH_DIR) --report $(FECO_BENCH_DIR)/report.txt

# The revision's latencies of a clk reset against the interface (section
# Resets and the revision's table), from the patched directed bench.
# $(1) file list, $(2) build folder, $(3) log
define feco_latency_run
mkdir -p $(2) && \
 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $(2) \
   --top-module reset_latency_tb -o tb $(SEED_MODELS) $$(cat $(1)) $(FECO_SRC)/tests/reset_latency_tb.sv \
   > $(2)/build.log 2>&1 \
   || { echo "feco-reset-latency: FAIL, the bench did not build, see $(2)/build.log"; exit 1; }; \
 $(2)/tb > $(3) 2>&1; rc=$$?
endef

feco-reset-latency: feco-src
	@$(call feco_latency_run,$(FECO_SRC)/files.f,$(FECO_LATENCY_DIR)/rtl,$(FECO_LATENCY_DIR)/rtl.log); \
	 grep -E "^reset_latency: FAIL" $(FECO_LATENCY_DIR)/rtl.log; \
	 if [ $$rc -eq 0 ] && tail -n 20 $(FECO_LATENCY_DIR)/rtl.log | grep -qx "reset_latency: PASS"; then \
	   echo "feco-reset-latency: PASS, see $(FECO_LATENCY_DIR)/rtl.log"; \
	 else echo "feco-reset-latency: FAIL (exit $$rc), see $(FECO_LATENCY_DIR)/rtl.log"; exit 1; fi

# The check must fail on three inputs: the patched RTL with migration_aborted
# one hclk edge late, the patched RTL with cmd_pending falling when hclk sees
# the reset, and the released RTL, whose migration_aborted comes at the third
# edge.
feco-reset-latency-cases: feco-src
	@python3 tests/cases/late_aborted.py $(FECO_SRC)/files.f $(FECO_LATENCY_DIR)/cases/late_aborted
	@$(call feco_latency_run,$(FECO_LATENCY_DIR)/cases/late_aborted/files.f,$(FECO_LATENCY_DIR)/cases/late_aborted/obj,$(FECO_LATENCY_DIR)/cases/late_aborted.log); \
	 [ $$rc -eq 0 ] && grep -qx "reset_latency: PASS" $(FECO_LATENCY_DIR)/cases/late_aborted.log; \
	 $(call expect_failure,feco-reset-latency-cases,$(FECO_LATENCY_DIR)/cases/late_aborted.log,^reset_latency: FAIL ERROR.migration_aborted at hclk edge 4 reads 0)
	@python3 tests/cases/early_pending.py $(FECO_SRC)/files.f $(FECO_LATENCY_DIR)/cases/early_pending
	@$(call feco_latency_run,$(FECO_LATENCY_DIR)/cases/early_pending/files.f,$(FECO_LATENCY_DIR)/cases/early_pending/obj,$(FECO_LATENCY_DIR)/cases/early_pending.log); \
	 [ $$rc -eq 0 ] && grep -qx "reset_latency: PASS" $(FECO_LATENCY_DIR)/cases/early_pending.log; \
	 $(call expect_failure,feco-reset-latency-cases,$(FECO_LATENCY_DIR)/cases/early_pending.log,^reset_latency: FAIL STATUS.cmd_pending of a cancelled command at hclk edge 3 reads 0)
	@$(call feco_latency_run,rtl/files.f,$(FECO_LATENCY_DIR)/cases/released/obj,$(FECO_LATENCY_DIR)/cases/released.log); \
	 [ $$rc -eq 0 ] && grep -qx "reset_latency: PASS" $(FECO_LATENCY_DIR)/cases/released.log; \
	 $(call expect_failure,feco-reset-latency-cases,$(FECO_LATENCY_DIR)/cases/released.log,^reset_latency: FAIL ERROR.migration_aborted at hclk edge 3 reads 1)

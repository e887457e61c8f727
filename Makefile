# Chitose-SDH build

TOP    ?= chitose_sdh
BUILD  ?= build
CONFIG ?= signoff/$(TOP).toml
JOBS   ?= 4

# FENCE_DEPTH 48 derivative
# make VARIANT=d48 TARGET, or make d48-TARGET, builds the same RTL at depth
# 48 on the updated kit, in build/d48 and against its own sign-off
# configuration.
VARIANT ?=
ifeq ($(VARIANT),d48)
BUILD            := build/d48
CONFIG           := signoff/$(TOP)_d48.toml
SYNTH_DEFINES    := SDH_FENCE_DEPTH=48
SYNTH_KIT        := $(BUILD)/kit_update/kit.stamp
SYNTH_KIT_SOURCE := scripts/kit_update.py
PNR_KIT          := $(BUILD)/kit_update/kit.stamp
PLATFORM_DIR     := $(BUILD)/kit_update/asap7
export PLATFORM_DIR
else ifeq ($(VARIANT),1g2)
# 1.2 GHz speed grade
# make VARIANT=1g2 TARGET, or make 1g2-TARGET, builds the released RTL with
# clk at 833 ps on the updated kit, in build/1g2 and against its own sign-off
# configuration.
BUILD            := build/1g2
CONFIG           := signoff/$(TOP)_1g2.toml
SYNTH_SDC        := constraints/1g2/func.sdc
PNR_SDC          := constraints/1g2/func.sdc
SYNTH_KIT        := $(BUILD)/kit_update/kit.stamp
SYNTH_KIT_SOURCE := scripts/kit_update.py
PNR_KIT          := $(BUILD)/kit_update/kit.stamp
PLATFORM_DIR     := $(BUILD)/kit_update/asap7
export PLATFORM_DIR
else ifneq ($(VARIANT),)
$(error VARIANT is d48, 1g2 or empty, not $(VARIANT))
endif

export TOP BUILD VARIANT

.PHONY: all model bench bench-cases lock-check ci signoff release-parts pass check-designs check-designs-cases power-sources doc-picture \
        synchronizer-mtbf synchronizer-mtbf-cases seed-regression seed-regression-cases reset-clk-sweep \
        reset-latency reset-latency-cases eco-excerpt clean

all: place

# Tool-specific stages: synthesis, equivalence, layout
include $(sort $(wildcard tools/*.mk))

# Functional ECO and directed tests
include $(sort $(wildcard eco/*.mk tests/*.mk))

# Protocol models, outside CI
# The five checks run side by side, three threads each, to stay within five
# minutes.
model:
	$(MAKE) -C model -j 5 all

# Testbench runs, built and judged by the sign-off command
bench:
	signoff run $(CONFIG) --only design,bench

# The bench's check of HRDATA in reset must fail on a copy of the RTL whose
# HRDATA register resets to 1: every run must fail with that check's message.
BENCH_CASES = $(BUILD)/bench_cases

bench-cases: SHELL := /bin/bash
bench-cases:
	@python3 tests/cases/rdata_reset_one.py rtl/files.f $(BENCH_CASES)/rdata_reset_one
	@case=$(BENCH_CASES)/rdata_reset_one; rm -f $$case/tb/run.*.log; \
	 BUILD_DIR=$$case/tb RTL_LIST=$$case/files.f JOBS=4 bash tb/run.sh > $$case.log 2>&1; rc=$$?; \
	 runs=$$(sed -n 's/^\([0-9][0-9]*\) of \1 runs failed$$/\1/p' $$case.log); \
	 caught=$$(grep -l '^ERROR cycle [0-9]*: AHB HRDATA 00000001 after an hclk edge with hresetn low' $$case/tb/run.*.log \
	   2>/dev/null | wc -l); \
	 grep -m1 -h '^ERROR cycle' $$case/tb/run.*.log 2>/dev/null | head -n 1; \
	 if [ $$rc -ne 0 ] && [ -n "$$runs" ] && [ "$$caught" -eq "$$runs" ]; then \
	   echo "bench-cases: PASS, the bad input fails all $$runs runs on the HRDATA reset check (exit $$rc)"; \
	 else echo "bench-cases: FAIL, the bad input was not caught in every run ($${caught} runs show the check; exit $$rc), see $$case.log"; \
	   exit 1; fi

# Landing checks
ci:
	.ci/checks

# Own checks and hand-off set of one layout
LAYOUT_CHECKS = final handoff check-views-cases check-floorplan check-scan check-scan-final check-scan-cases \
                xcheck xcheck-final scan-flush slvt-share layout-summary

# Release, outside CI
# Every database is rebuilt to GDS, checked and handed off, and then each
# configuration is judged whole at the release bars, one run after the other.
# All four runs are made even when one fails, and the target fails with
# any of them. A release run compares its figures with runs/signoff.csv and
# cannot write them, so the record is renewed by a run of its own
# (signoff run CONFIG --record).
ECO_CONFIG ?= signoff/$(TOP)_eco.toml
D48_CONFIG ?= signoff/$(TOP)_d48.toml
1G2_CONFIG ?= signoff/$(TOP)_1g2.toml

ifneq ($(VARIANT),)
# A derivative or speed grade is a layout of its own on the updated kit, with
# no ECO. The speed grade's part also holds its synchronizers' settling at
# SS to the specification's table.
signoff: release-parts
	signoff run $(CONFIG) --release

release-parts: $(LAYOUT_CHECKS) check-banned-synth check-banned-final power-sources \
               $(if $(filter 1g2,$(VARIANT)),synchronizer-mtbf)
else
signoff: release-parts d48-release-parts 1g2-release-parts
	@status=0; \
	 for config in $(CONFIG) $(ECO_CONFIG) $(D48_CONFIG) $(1G2_CONFIG); do \
	   echo "signoff run $$config --release"; \
	   signoff run $$config --release; rc=$$?; \
	   if [ $$rc -ne 0 ]; then status=1; echo "signoff: $$config did not pass (exit $$rc)"; fi; \
	 done; \
	 exit $$status

release-parts: $(LAYOUT_CHECKS) eco eco-handoff eco-checks check-banned-cases
endif

# Whole pass of a derivative: its layout to GDS, the own checks on it, and
# one sign-off run at the working bars
pass: $(filter-out handoff check-views-cases,$(LAYOUT_CHECKS)) check-banned-synth check-banned-final \
      $(PNR_DIR)/power_sources.toml
	signoff run $(CONFIG)

# The derivative's design description may differ from the block's only by
# its defines, and the speed grade's only by the clk period and its
# constraint file. A copy of either with one bench run dropped must fail the
# check.
check-designs:
	@python3 scripts/check_design_variant.py --base design.json --variant designs/$(TOP)_d48.json --kind defines
	@python3 scripts/check_design_variant.py --base design.json --variant designs/$(TOP)_1g2.json --kind clock

check-designs-cases:
	@mkdir -p $(BUILD)/checks/cases
	@python3 tests/cases/drop_plusarg.py designs/$(TOP)_d48.json $(BUILD)/checks/cases/drop_plusarg.json
	@python3 scripts/check_design_variant.py --base design.json --variant $(BUILD)/checks/cases/drop_plusarg.json \
	   --kind defines > $(BUILD)/checks/cases/drop_plusarg.log 2>&1; \
	 $(call expect_failure,check-designs-cases,$(BUILD)/checks/cases/drop_plusarg.log,bench differs in plusargs)
	@python3 tests/cases/drop_plusarg.py designs/$(TOP)_1g2.json $(BUILD)/checks/cases/drop_plusarg_1g2.json
	@python3 scripts/check_design_variant.py --base design.json --variant $(BUILD)/checks/cases/drop_plusarg_1g2.json \
	   --kind clock > $(BUILD)/checks/cases/drop_plusarg_1g2.log 2>&1; \
	 $(call expect_failure,check-designs-cases,$(BUILD)/checks/cases/drop_plusarg_1g2.log,bench differs in plusargs)

# IR feed points for sign-off, from the grid stage's bump list. The
# configuration holds the committed copy to this one.
power-sources: $(PNR_DIR)/power_sources.toml

$(PNR_DIR)/power_sources.toml: $(PNR_DIR)/2_grid.stamp scripts/bump_sources.py
	python3 scripts/bump_sources.py $(PNR_DIR)/bumps.txt $@

# Small picture of a derivative's routed layout for the documents
doc-picture: $(PNR_DIR)/13_finish.stamp flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_FILE=doc/images/$(TOP)_$(VARIANT)_routed.png \
	   PICTURE_RESOLUTION=0.4 PNR_DIR=$(PNR_DIR) openroad -exit -no_splash flow/picture.tcl > $(PNR_DIR)/doc_picture.log 2>&1 \
	   && test -s doc/images/$(TOP)_$(VARIANT)_routed.png || { echo "doc-picture: FAIL, see $(PNR_DIR)/doc_picture.log"; exit 1; }
	@echo "doc-picture: doc/images/$(TOP)_$(VARIANT)_routed.png"

# Synchronizer settling at SS, from ngspice runs of the kit's DFFHQNx1
# netlists, against the specification's failure-rate table
SYNC_DIR = $(BUILD)/synchronizers

synchronizer-mtbf:
	@mkdir -p $(SYNC_DIR)/runs
	@python3 scripts/synchronizer_mtbf.py --work $(SYNC_DIR)/runs --report $(SYNC_DIR)/synchronizer_mtbf.txt

# The check must fail on a copy of the specification whose RVT tau is
# 1.5 ps larger.
synchronizer-mtbf-cases:
	@mkdir -p $(SYNC_DIR)/cases/runs
	@python3 tests/cases/changed_tau.py doc/specification.rst $(SYNC_DIR)/cases/changed_tau.rst
	@python3 scripts/synchronizer_mtbf.py --work $(SYNC_DIR)/cases/runs --spec $(SYNC_DIR)/cases/changed_tau.rst \
	   --report $(SYNC_DIR)/cases/changed_tau.txt > $(SYNC_DIR)/cases/changed_tau.log 2>&1; \
	 $(call expect_failure,synchronizer-mtbf-cases,$(SYNC_DIR)/cases/changed_tau.log,^FAIL synchronizer-mtbf: RVT at 833 ps: tau .*not within)

# Bench runs over seeds on the RTL, outside CI
# Each of the twelve bench runs with seeds 1 to 20 on the block at 1.0 ns,
# the derivative at FENCE_DEPTH 48 and the speed grade at 833 ps, built
# from their design descriptions; every failure is listed and fails the
# target. The kit cells that the RTL instantiates take the zero-delay models
# in tests/models.
SEED_DIR    = build/seeds
SEED_MODELS = tests/models/kit_cells.v $(sort $(wildcard macros/*.v))
SEED_JOBS  ?= 12
SEED_ARGS   = $(addprefix --models ,$(SEED_MODELS)) --build-cache $(SEED_DIR)/builds --jobs $(SEED_JOBS)

seed-regression:
	@python3 scripts/seed_regression.py --design $(TOP)=design.json --design $(TOP)-d48=designs/$(TOP)_d48.json \
	   --design $(TOP)-1g2=designs/$(TOP)_1g2.json --seeds 1-20 $(SEED_ARGS) \
	   --work $(SEED_DIR)/regression --report $(SEED_DIR)/regression/report.txt

# The check must fail on a design description with a bench run that stops
# the bench.
seed-regression-cases:
	@mkdir -p $(SEED_DIR)/cases
	@python3 tests/cases/failing_run.py design.json $(SEED_DIR)/cases/failing_run.json
	@python3 scripts/seed_regression.py --design failing_run=$(SEED_DIR)/cases/failing_run.json --seeds 1 \
	   --runs "+test=no_such_run" $(SEED_ARGS) --work $(SEED_DIR)/cases \
	   --report $(SEED_DIR)/cases/report.txt > $(SEED_DIR)/cases/failing_run.log 2>&1; \
	 $(call expect_failure,seed-regression-cases,$(SEED_DIR)/cases/failing_run.log,^FAIL seed-regression: 1 of 1 runs failed)

# The run that found row H2 of the design review: reset_clk with seeds 1 to
# 40 at six clk periods, with the hclk edge at which each ERROR read after
# rst_n was sampled; the summary fails when no read followed a 2-cycle pulse
# with no hclk edge in it
reset-clk-sweep: SHELL := /bin/bash
reset-clk-sweep:
	@python3 scripts/seed_regression.py --design $(TOP)=design.json --runs "+test=reset_clk" --seeds 1-40 \
	   --periods 0.82,0.833,0.85,0.9,1.0,1.1 --note "reset of|read at hclk edge" $(SEED_ARGS) \
	   --work $(SEED_DIR)/reset_clk_sweep --report $(SEED_DIR)/reset_clk_sweep/report.txt; rc=$$?; \
	 python3 scripts/reset_sweep_summary.py $(SEED_DIR)/reset_clk_sweep/report.csv \
	   | tee $(SEED_DIR)/reset_clk_sweep/summary.txt; summary=$${PIPESTATUS[0]}; \
	 [ $$rc -eq 0 ] && [ $$summary -eq 0 ]

# The hclk-side latencies of a clk reset against the interface (section
# Resets): a directed bench of the block's RTL in Verilator, which reads
# STATUS and ERROR at the edge before each latency and at it. The check must
# fail on a copy of the RTL whose migration_aborted comes one edge late.
LATENCY_DIR = build/reset_latency

# $(1) file list, $(2) build folder, $(3) log
define reset_latency_run
mkdir -p $(2) && \
 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $(2) \
   --top-module reset_latency_tb -o tb $(SEED_MODELS) $$(cat $(1)) tests/reset_latency_tb.sv > $(2)/build.log 2>&1 \
   || { echo "reset-latency: FAIL, the bench did not build, see $(2)/build.log"; exit 1; }; \
 $(2)/tb > $(3) 2>&1; rc=$$?
endef

reset-latency:
	@$(call reset_latency_run,rtl/files.f,$(LATENCY_DIR)/rtl,$(LATENCY_DIR)/rtl.log); \
	 grep -E "^reset_latency: FAIL" $(LATENCY_DIR)/rtl.log; \
	 if [ $$rc -eq 0 ] && tail -n 20 $(LATENCY_DIR)/rtl.log | grep -qx "reset_latency: PASS"; then \
	   echo "reset-latency: PASS, see $(LATENCY_DIR)/rtl.log"; \
	 else echo "reset-latency: FAIL (exit $$rc), see $(LATENCY_DIR)/rtl.log"; exit 1; fi

reset-latency-cases:
	@python3 tests/cases/late_aborted.py rtl/files.f $(LATENCY_DIR)/cases/late_aborted
	@$(call reset_latency_run,$(LATENCY_DIR)/cases/late_aborted/files.f,$(LATENCY_DIR)/cases/late_aborted/obj,$(LATENCY_DIR)/cases/late_aborted.log); \
	 [ $$rc -eq 0 ] && grep -qx "reset_latency: PASS" $(LATENCY_DIR)/cases/late_aborted.log; \
	 $(call expect_failure,reset-latency-cases,$(LATENCY_DIR)/cases/late_aborted.log,^reset_latency: FAIL ERROR.migration_aborted at hclk edge 3 reads 0)

d48-%:
	$(MAKE) VARIANT=d48 $*

1g2-%:
	$(MAKE) VARIANT=1g2 $*

# Excerpt of the ECO's changed instances for the run records
ECO_COMMIT ?= $(shell git rev-parse --short HEAD)

eco-excerpt: eco-changes scripts/eco_changes_excerpt.py
	python3 scripts/eco_changes_excerpt.py $(BUILD)/eco/reports/eco_changes.csv --commit $(ECO_COMMIT) \
	  > runs/eco_changes_excerpt.rst

clean:
	rm -rf $(BUILD)/*

# Directed reproducers of the reset report and the throttle

# The benches build in Verilator from the file list FILES, the released RTL
# by default. make feco-src writes the patched copy's list to
# build/feco/src/files.f. Outside CI, because the released RTL fails them.
FILES     ?= rtl/files.f
DESIGN    ?= designs/$(TOP)_1g2.json
REPRO_DIR  = build/repro
REPRO_RTL  = $(REPRO_DIR)/$(subst /,_,$(basename $(FILES)))

.PHONY: reset-report fence-throttle fence-throttle-seed drain-progress

# $(1) target, $(2) bench top, $(3) build folder, $(4) defines (none if
# empty), $(5) Verilator jobs (4 if empty)
define repro_build
test -f $(FILES) || { echo "$(1): FAIL, no file list $(FILES)"; exit 1; }; \
 echo "$(1): building $(2) on $(FILES) in $(3)"; \
 mkdir -p $(3) && \
 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(or $(5),4) --Mdir $(3) \
   $(4) --top-module $(2) -o tb $(SEED_MODELS) $$(sed -e 's/#.*//' $(FILES)) tests/$(2).sv > $(3)/build.log 2>&1 \
   || { echo "$(1): FAIL, the bench did not build, see $(3)/build.log"; exit 1; }
endef

# Reset report after a command, at clk 1.0 ns and 833 ps. The console shows
# each scenario's progress and tally, and the log every case. REPORT_ARGS
# passes plusargs to both runs.
REPORT_ARGS ?=

reset-report: SHELL := /bin/bash
reset-report:
	@$(call repro_build,reset-report,reset_report_tb,$(REPRO_RTL)/reset_report); \
	 status=0; results=""; \
	 for period in 1.0 0.833; do \
	   log=$(REPRO_RTL)/reset_report_$$period.log; \
	   echo "reset-report: run at clk $$period ns, hclk 4 ns, every case in $$log"; \
	   start=$$SECONDS; \
	   timeout 600 $(REPRO_RTL)/reset_report/tb +period_ns=$$period $(REPORT_ARGS) 2>&1 | tee $$log \
	     | grep --line-buffered -E '^reset_report: (scenario|summary|  |FAIL|PASS)'; rc=$${PIPESTATUS[0]}; \
	   echo "reset-report: clk $$period ns ran $$((SECONDS - start)) s, exit $$rc"; \
	   verdict=$$(grep -E '^reset_report: (PASS|FAIL)' $$log | tail -n 1 | sed -e 's/^reset_report: //'); \
	   if [ $$rc -ne 0 ] || [ "$${verdict%%,*}" != PASS ]; then status=1; fi; \
	   results="$$results$${results:+; }$${verdict:-no verdict at $$period ns (exit $$rc)}"; \
	 done; \
	 if [ $$status -eq 0 ]; then echo "reset-report: PASS"; \
	 else echo "reset-report: FAIL, $$(echo "$$results" | sed -e 's/FAIL, //g')"; exit 1; fi

# Throttle against the transactions in flight while kept entries wait, at
# clk 1.0 ns
fence-throttle: SHELL := /bin/bash
fence-throttle:
	@$(call repro_build,fence-throttle,fence_throttle_tb,$(REPRO_RTL)/fence_throttle); \
	 log=$(REPRO_RTL)/fence_throttle.log; \
	 start=$$SECONDS; \
	 timeout 600 $(REPRO_RTL)/fence_throttle/tb +period_ns=1.0 2>&1 | tee $$log | grep --line-buffered '^fence_throttle:'; \
	 rc=$${PIPESTATUS[0]}; \
	 echo "fence-throttle: ran $$((SECONDS - start)) s, exit $$rc, log $$log"; \
	 if [ $$rc -eq 0 ] && grep -qx 'fence_throttle: PASS' $$log; then echo "fence-throttle: PASS"; exit 0; fi; \
	 first=$$(grep -m1 '^fence_throttle: FAIL' $$log | sed -e 's/^fence_throttle: FAIL,* *//'); \
	 echo "fence-throttle: FAIL, $${first:-no verdict (exit $$rc)}"; exit 1

# The bench's workload run with seed 7 at 833 ps, as the seed regression
# runs it, on DESIGN with its RTL taken from FILES. The first call builds
# the bench, which takes several minutes, and later calls reuse the build.
SEED_REPRO_DESIGN = $(REPRO_RTL)/seed/$(notdir $(DESIGN))

fence-throttle-seed:
	@test -f $(FILES) && test -f $(DESIGN) || { echo "fence-throttle-seed: FAIL, no $(FILES) or $(DESIGN)"; exit 1; }
	@mkdir -p $(REPRO_RTL)/seed
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	   design["files"] = [line.split("#")[0].strip() for line in open(sys.argv[2]) if line.split("#")[0].strip()]; \
	   json.dump(design, open(sys.argv[3], "w"), indent=2)' $(DESIGN) $(FILES) $(SEED_REPRO_DESIGN)
	@python3 scripts/seed_regression.py --design $(basename $(notdir $(DESIGN)))=$(SEED_REPRO_DESIGN) \
	   --runs "+test=workload" --seeds 7 --periods 0.833 $(addprefix --models ,$(SEED_MODELS)) \
	   --build-cache $(REPRO_DIR)/seed/builds --jobs 1 --build-jobs 4 --timeout 300 \
	   --work $(REPRO_RTL)/seed --report $(REPRO_RTL)/seed/report.txt; rc=$$?; \
	 if [ $$rc -eq 0 ]; then echo "fence-throttle-seed: PASS"; exit 0; fi; \
	 first=$$(grep -s -m1 -E '^  .* seed 7 period' $(REPRO_RTL)/seed/report.txt | sed -e 's/^ *//'); \
	 echo "fence-throttle-seed: FAIL, $${first:-no run was judged (exit $$rc)}, see $(REPRO_RTL)/seed/report.txt"; exit 1

# Drain progress of an inbound migration under lookups, and KEPT.
# The bench builds at FENCE_DEPTH 32 and 48 side by side, two Verilator jobs
# each. full_rate and rated_rate run at both depths with seeds 1 to 3, and
# kept_peak at 32 with seeds 1 to 8, since a seed catches a new record of the
# count only when its copy falls in it. kept_open runs at both depths with
# clk at 1.0 and 0.833 ns and seeds 1 to 8, since a stale KEPT shows in only
# a few of the openings over all seeds, fewer at 0.833 ns. A run is
# depth:scenario:seed, or depth:scenario:seed:period with the clk period in
# ns (1.0 when left out). The runs go one after the other, each under
# DRAIN_TIMEOUT seconds.
# The console shows one line per run and each run's log is in REPRO_RTL.
DRAIN_DEPTHS   = 32 48
DRAIN_TIMEOUT ?= 120
DRAIN_RUNS     = $(foreach depth,$(DRAIN_DEPTHS),$(foreach scenario,full_rate rated_rate,$(foreach seed,1 2 3,$(depth):$(scenario):$(seed)))) \
                 $(foreach seed,1 2 3 4 5 6 7 8,32:kept_peak:$(seed)) \
                 $(foreach depth,$(DRAIN_DEPTHS),$(foreach period,1.0 0.833,$(foreach seed,1 2 3 4 5 6 7 8,$(depth):kept_open:$(seed):$(period))))

drain-progress: SHELL := /bin/bash
drain-progress:
	@test -f $(FILES) || { echo "drain-progress: FAIL, no file list $(FILES)"; exit 1; }; \
	 for depth in $(DRAIN_DEPTHS); do \
	   ( $(call repro_build,drain-progress,drain_progress_tb,$(REPRO_RTL)/drain_progress_d$$depth,+define+SDH_FENCE_DEPTH=$$depth,2) ) & \
	   pids="$$pids $$!"; \
	 done; \
	 built=0; for pid in $$pids; do wait $$pid || built=1; done; \
	 [ $$built -eq 0 ] || { echo "drain-progress: FAIL, a build failed"; exit 1; }; \
	 start=$$SECONDS; runs=0; failed=0; reasons=""; \
	 for run in $(DRAIN_RUNS); do \
	   IFS=: read depth scenario seed period <<< "$$run"; \
	   label="depth $$depth $$scenario$${period:+ $$period ns} seed $$seed"; \
	   log=$(REPRO_RTL)/drain_progress_d$${depth}_$${scenario}$${period:+_$$period}_$$seed.log; \
	   timeout $(DRAIN_TIMEOUT) $(REPRO_RTL)/drain_progress_d$$depth/tb +scenario=$$scenario +seed=$$seed \
	     $${period:++period_ns=$$period} > $$log 2>&1; rc=$$?; \
	   runs=$$((runs + 1)); \
	   fails=$$(grep -E '^drain_progress: FAIL, ' $$log | sed -e 's/^drain_progress: FAIL, //' | paste -s -d '|' | sed -e 's/|/; /g'); \
	   if [ $$rc -eq 124 ]; then verdict="FAIL, timed out after $(DRAIN_TIMEOUT) s"; \
	   elif [ -n "$$fails" ] && [ $$rc -eq 0 ]; then verdict="FAIL, exit 0 after: $$fails"; \
	   elif [ -n "$$fails" ]; then verdict="FAIL, $$fails"; \
	   elif ! grep -qx 'drain_progress: PASS' $$log; then verdict="FAIL, no verdict (exit $$rc)"; \
	   elif [ $$rc -ne 0 ]; then verdict="FAIL, PASS printed but exit $$rc"; \
	   else verdict=PASS; fi; \
	   echo "drain-progress: $$label: $$verdict"; \
	   if [ "$$verdict" != PASS ]; then \
	     failed=$$((failed + 1)); \
	     [ $$failed -le 3 ] && reasons="$$reasons$${reasons:+; }$$label: $${verdict#FAIL, }"; \
	   fi; \
	 done; \
	 echo "drain-progress: $$runs runs in $$((SECONDS - start)) s, logs in $(REPRO_RTL)"; \
	 if [ $$failed -eq 0 ]; then echo "drain-progress: PASS"; \
	 else echo "drain-progress: FAIL, $$failed of $$runs runs failed: $$reasons"; exit 1; fi

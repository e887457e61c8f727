# Directed reproducers of the reset report and the throttle

# The benches build in Verilator from the file list FILES, the released RTL
# by default. make feco-src writes the patched copy's list to
# build/feco/src/files.f. Outside CI, because the released RTL fails them.
FILES     ?= rtl/files.f
DESIGN    ?= designs/$(TOP)_1g2.json
REPRO_DIR  = build/repro
REPRO_RTL  = $(REPRO_DIR)/$(subst /,_,$(basename $(FILES)))

.PHONY: reset-report fence-throttle fence-throttle-seed

# $(1) target, $(2) bench top, $(3) build folder
define repro_build
test -f $(FILES) || { echo "$(1): FAIL, no file list $(FILES)"; exit 1; }; \
 echo "$(1): building $(2) on $(FILES) in $(3)"; \
 mkdir -p $(3) && \
 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $(3) \
   --top-module $(2) -o tb $(SEED_MODELS) $$(sed -e 's/#.*//' $(FILES)) tests/$(2).sv > $(3)/build.log 2>&1 \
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

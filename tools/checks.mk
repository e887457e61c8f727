# Short checks

CHECKS_DIR   ?= $(BUILD)/checks
XCHECK_FILES ?= rtl/files.f
CHECKS_SYNTH ?= $(BUILD)/synth/$(TOP).v
CHECKS_FINAL ?= $(BUILD)/pnr/final.v
CHECKS_DEF   ?= $(BUILD)/pnr/final.def
SCAN_CHAINS  ?= $(BUILD)/pnr/scan_chains.txt

KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
KIT_MODELS  := $(CHECKS_DIR)/cells/models.f
POPPY_SIM   := poppy sim --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps -nospecify \
               $(addprefix -D ,$(SYNTH_DEFINES))

.PHONY: xcheck xcheck-rtl xcheck-synth xcheck-final xcheck-cases scan-flush scan-flush-cases \
        slvt-share slvt-share-synth slvt-share-final slvt-share-cases layout-summary layout-summary-cases

# The kit has Verilog models of its RVT cells only. The LVT and SLVT models
# are copies with the suffix renamed, since the three flavours share their
# logic, and the physical cells get empty modules from the LEF.
$(KIT_MODELS):
	@mkdir -p $(@D)
	@ls $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v > $@.tmp 2>/dev/null && [ $$(wc -l < $@.tmp) -eq 5 ] \
	   || { echo "checks: FAIL, the kit's five RVT models are not in $(KIT_VERILOG)"; rm -f $@.tmp; exit 1; }
	@for model in $$(cat $@.tmp); do \
	   for vt in L SL; do \
	     copy=$(@D)/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	     sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy && echo $$copy >> $@.tmp || exit 1; \
	   done; \
	 done
	@awk '/^MACRO/ { name = $$2 } /CLASS CORE (SPACER|WELLTAP)/ { print "module " name "; endmodule" }' \
	   $(KIT_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef > $(@D)/physical.v
	@echo $(@D)/physical.v >> $@.tmp
	@ls macros/*.v >> $@.tmp
	@mv $@.tmp $@
	@echo "checks: cell models listed in $@"

# $(1) check, $(2) file list, $(3) bench, $(4) log, $(5) file of plusargs
define run_bench
$(POPPY_SIM) -f $(2) --top $(3) $(if $(5),$$(cat $(5))) 2>&1 | tee $(4) | { grep --line-buffered -E "^(xcheck|scan_flush|ERROR)" || true; }; \
 rc=$${PIPESTATUS[0]}; \
 if [ $$rc -eq 0 ] && grep -qE "^(xcheck|scan_flush): PASS" $(4); then echo "$(1): PASS"; \
 else echo "$(1): FAIL (exit $$rc), see $(4)"; exit 1; fi
endef

# $(1) check, $(2) log, $(3) message that the failure must print
define expect_failure
rc=$$?; grep -m1 -E "$(3)" $(2); \
 if [ $$rc -ne 0 ] && grep -qE "$(3)" $(2); then echo "$(1): PASS, the bad input fails the check (exit $$rc)"; \
 else echo "$(1): FAIL, the bad input was not caught (exit $$rc), see $(2)"; exit 1; fi
endef

# check for X after reset
xcheck: xcheck-rtl xcheck-synth

xcheck-rtl: SHELL := /bin/bash
xcheck-rtl:
	@mkdir -p $(CHECKS_DIR)/xcheck
	@{ echo $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v; ls macros/*.v; \
	   sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(XCHECK_FILES); echo tests/xcheck_tb.sv; } > $(CHECKS_DIR)/xcheck/rtl.f
	@echo "xcheck-rtl: RTL from $(XCHECK_FILES)"
	@$(call run_bench,xcheck-rtl,$(CHECKS_DIR)/xcheck/rtl.f,xcheck_tb,$(CHECKS_DIR)/xcheck/rtl.log)

xcheck-synth: SHELL := /bin/bash
xcheck-synth: $(CHECKS_SYNTH) $(KIT_MODELS)
	@mkdir -p $(CHECKS_DIR)/xcheck
	@{ cat $(KIT_MODELS); echo $(CHECKS_SYNTH); echo tests/xcheck_tb.sv; } > $(CHECKS_DIR)/xcheck/synth.f
	@echo "xcheck-synth: $(CHECKS_SYNTH), registers start at X"
	@$(call run_bench,xcheck-synth,$(CHECKS_DIR)/xcheck/synth.f,xcheck_tb,$(CHECKS_DIR)/xcheck/synth.log)

xcheck-final: SHELL := /bin/bash
xcheck-final: $(KIT_MODELS)
	@test -f $(CHECKS_FINAL) || { echo "xcheck-final: FAIL, no $(CHECKS_FINAL)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/xcheck
	@{ cat $(KIT_MODELS); echo $(CHECKS_FINAL); echo tests/xcheck_tb.sv; } > $(CHECKS_DIR)/xcheck/final.f
	@echo "xcheck-final: $(CHECKS_FINAL), registers start at X"
	@$(call run_bench,xcheck-final,$(CHECKS_DIR)/xcheck/final.f,xcheck_tb,$(CHECKS_DIR)/xcheck/final.log)

# The check must fail on RTL whose response ID has lost its reset.
xcheck-cases: SHELL := /bin/bash
xcheck-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@python3 tests/cases/drop_reset.py rtl/files.f $(CHECKS_DIR)/cases/drop_reset
	@{ echo $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v; ls macros/*.v; \
	   cat $(CHECKS_DIR)/cases/drop_reset/files.f; echo tests/xcheck_tb.sv; } > $(CHECKS_DIR)/cases/drop_reset.f
	@$(POPPY_SIM) -f $(CHECKS_DIR)/cases/drop_reset.f --top xcheck_tb > $(CHECKS_DIR)/cases/drop_reset.log 2>&1; \
	 $(call expect_failure,xcheck-cases,$(CHECKS_DIR)/cases/drop_reset.log,lk_rsp_txid is unknown)

# shift a pattern through every chain of the final netlist
scan-flush: SHELL := /bin/bash
scan-flush: $(KIT_MODELS)
	@test -f $(CHECKS_FINAL) || { echo "scan-flush: FAIL, no $(CHECKS_FINAL)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan-flush: FAIL, no $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan_flush
	@python3 scripts/scan_chains.py $(SCAN_CHAINS) > $(CHECKS_DIR)/scan_flush/plusargs \
	   || { echo "scan-flush: FAIL, $(SCAN_CHAINS) cannot be used"; exit 1; }
	@{ cat $(KIT_MODELS); echo $(CHECKS_FINAL); echo tests/scan_flush_tb.sv; } > $(CHECKS_DIR)/scan_flush/final.f
	@echo "scan-flush: $(CHECKS_FINAL) with the chains of $(SCAN_CHAINS)"
	@$(call run_bench,scan-flush,$(CHECKS_DIR)/scan_flush/final.f,scan_flush_tb,$(CHECKS_DIR)/scan_flush/final.log,$(CHECKS_DIR)/scan_flush/plusargs)

# The flush must fail on a copy of the netlist in which one flop is skipped.
scan-flush-cases: SHELL := /bin/bash
scan-flush-cases: $(KIT_MODELS)
	@test -f $(CHECKS_FINAL) || { echo "scan-flush-cases: FAIL, no $(CHECKS_FINAL)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/cases
	@python3 scripts/scan_chains.py $(SCAN_CHAINS) > $(CHECKS_DIR)/cases/plusargs \
	   || { echo "scan-flush-cases: FAIL, $(SCAN_CHAINS) cannot be used"; exit 1; }
	@python3 tests/cases/break_chain.py $(CHECKS_FINAL) $(CHECKS_DIR)/cases/broken_chain.v
	@{ cat $(KIT_MODELS); echo $(CHECKS_DIR)/cases/broken_chain.v; echo tests/scan_flush_tb.sv; } \
	   > $(CHECKS_DIR)/cases/broken_chain.f
	@$(POPPY_SIM) -f $(CHECKS_DIR)/cases/broken_chain.f --top scan_flush_tb $$(cat $(CHECKS_DIR)/cases/plusargs) \
	   > $(CHECKS_DIR)/cases/broken_chain.log 2>&1; \
	 $(call expect_failure,scan-flush-cases,$(CHECKS_DIR)/cases/broken_chain.log,[1-9][0-9]* wrong$$)

# count the threshold flavours
slvt-share: slvt-share-synth slvt-share-final

slvt-share-synth: $(CHECKS_SYNTH)
	@python3 scripts/slvt_share.py $(CHECKS_SYNTH) || { echo "slvt-share-synth: FAIL"; exit 1; }
	@echo "slvt-share-synth: PASS"

slvt-share-final:
	@python3 scripts/slvt_share.py $(CHECKS_FINAL) || { echo "slvt-share-final: FAIL"; exit 1; }
	@echo "slvt-share-final: PASS"

# The share must fail on a copy of the netlist with 40% of its cells SLVT.
slvt-share-cases: $(CHECKS_SYNTH)
	@mkdir -p $(CHECKS_DIR)/cases
	@python3 tests/cases/slvt_flood.py $(CHECKS_SYNTH) $(CHECKS_DIR)/cases/slvt_flood.v
	@python3 scripts/slvt_share.py $(CHECKS_DIR)/cases/slvt_flood.v > $(CHECKS_DIR)/cases/slvt_flood.log 2>&1; \
	 $(call expect_failure,slvt-share-cases,$(CHECKS_DIR)/cases/slvt_flood.log,over the 32% limit)

# report the area and cell count of the final layout
layout-summary:
	@mkdir -p $(CHECKS_DIR)
	@SUMMARY_DEF=$(CHECKS_DEF) PNR_DIR=$(BUILD)/pnr openroad -exit -no_splash scripts/layout_summary.tcl \
	   > $(CHECKS_DIR)/layout_summary.log 2>&1; rc=$$?; \
	 grep -E "^(layout_summary|  )" $(CHECKS_DIR)/layout_summary.log; \
	 if [ $$rc -eq 0 ] && grep -q "^layout_summary: PASS" $(CHECKS_DIR)/layout_summary.log; then \
	   echo "layout-summary: PASS"; else echo "layout-summary: FAIL (exit $$rc)"; exit 1; fi

# The summary must fail on a layout cut off halfway through its cells.
layout-summary-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@python3 tests/cases/cut_def.py $(CHECKS_DEF) $(CHECKS_DIR)/cases/cut.def
	@SUMMARY_DEF=$(CHECKS_DIR)/cases/cut.def PNR_DIR=$(BUILD)/pnr openroad -exit -no_splash scripts/layout_summary.tcl \
	   > $(CHECKS_DIR)/cases/cut.log 2>&1; \
	 $(call expect_failure,layout-summary-cases,$(CHECKS_DIR)/cases/cut.log,^layout_summary: FAIL)

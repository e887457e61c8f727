# Hand-off views

HANDOFF_DIR  ?= $(BUILD)/handoff/signoff
HANDOFF_ODB  ?= $(BUILD)/pnr/final.odb
HANDOFF_GDS  ?= $(basename $(HANDOFF_ODB)).gds
HANDOFF_WORK ?= $(BUILD)/handoff/work/$(notdir $(HANDOFF_DIR))
HANDOFF_ENV   = TOP=$(TOP) BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_WORK=$(HANDOFF_WORK) \
                $(if $(HANDOFF_PLATFORM),PLATFORM_DIR=$(HANDOFF_PLATFORM))
HANDOFF_FLOW  = $(HANDOFF_ODB) flow/handoff.tcl flow/settings.tcl flow/common.tcl

# Each mode's constraints are those that sign-off reads: the layout's
# functional SDC, which is a speed grade's own, and the shift SDC.
HANDOFF_SOURCE_SDC_func  = $(PNR_SDC)
HANDOFF_SOURCE_SDC_shift = constraints/shift.sdc
HANDOFF_CONSTRAINTS      = $(wildcard constraints/*.sdc constraints/*/*.sdc)

HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/model/func.sdc
HANDOFF_SHIFT_SDC = $(HANDOFF_WORK)/model/shift.sdc
HANDOFF_LIBS      = $(foreach corner,ss tt ff,$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SHIFT_LIBS = $(foreach corner,ss tt ff,$(HANDOFF_DIR)/$(TOP)_shift_$(corner).lib)
HANDOFF_SPEFS     = $(foreach corner,ss tt ff,$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SDCS      = $(foreach mode,func shift,$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_VIEWS     = $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).lef \
                    $(HANDOFF_LIBS) $(HANDOFF_SHIFT_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
HANDOFF_REFERENCES = $(foreach corner,ss tt ff,$(HANDOFF_WORK)/reference_$(corner).tsv)
HANDOFF_SHIFT_REFERENCES = $(foreach corner,ss tt ff,$(HANDOFF_WORK)/reference_shift_$(corner).tsv)

# column of the notes' pin span table that this database's LEF must match;
# the ECO keeps the released pins
HANDOFF_PIN_SPAN_COLUMN ?= $(if $(VARIANT),$(TOP)-$(VARIANT),Released block)

HANDOFF_CHECK     = python3 scripts/check_views.py --top $(TOP) --verilog $(HANDOFF_DIR)/$(TOP).v \
                    --notes doc/integration.rst --arc-reference $(HANDOFF_REFERENCES) \
                    --shift-arc-reference $(HANDOFF_SHIFT_REFERENCES) \
                    --pin-span-column '$(HANDOFF_PIN_SPAN_COLUMN)'

.PHONY: handoff check-views check-views-cases

handoff: check-views
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{ printf "-- %-24s %12d bytes\n", $$9, $$5 }'
	@echo "handoff: PASS, views in $(HANDOFF_DIR)"

# $(1) session, $(2) settings, $(3) views that it writes, $(4) files that its
# failure voids. Each session is a fresh laypnr run on the database, and its
# log goes to the work folder.
define handoff_session
@mkdir -p $(HANDOFF_WORK)
@rm -f $(3)
@echo "handoff $(1): laypnr, log in $(HANDOFF_WORK)/$(1).log"
@$(HANDOFF_ENV) $(2) bash -o pipefail -c 'laypnr -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1).log \
   | { grep --line-buffered -E "^(-- |FAIL|Error|\[ERROR)" || true; }' \
   || { rm -f $(3) $(4); echo "handoff $(1): FAIL, see $(HANDOFF_WORK)/$(1).log"; exit 1; }
@for view in $(3); do test -s $$view || { rm -f $(3) $(4); echo "handoff $(1): FAIL, no $$view"; exit 1; }; done
@echo "handoff $(1): PASS"
endef

# The timing models are written without the ports' driving cell, which
# write_timing_model would otherwise count into every arc.
#
# laypnr's write_timing_model leaves out every exception with -to or -through
# (LPN-0006), so the resets' bounds into their synchronizers would become
# setup and hold arcs to clk that the block does not have. It keeps an
# exception from a port alone and a disabled check, so the model's copy cuts
# rst_n from every check and disables the checks of the clk synchronizer of
# hresetn, which leaves the AHB slave's hclk arcs of hresetn.
HANDOFF_RESET_LINES = '' '\# resets as the block constrains them, for the timing model only' \
                      'set_false_path -from [get_ports rst_n]' \
                      'set_disable_timing -from CLK -to D $$host_reset_capture'

# Each mode's model constraints are copies of its SDC and of every file that
# it sources from constraints/, in a folder of the mode's own, with the
# driving cell removed and each source line pointed at the copy. The model
# SDC sources the copy of the mode's SDC and adds the reset exceptions.
$(HANDOFF_MODEL_SDC) $(HANDOFF_SHIFT_SDC): $(HANDOFF_WORK)/model/%.sdc: $(HANDOFF_CONSTRAINTS) tools/handoff.mk
	@rm -rf $(@D)/$* && mkdir -p $(@D)/$*
	@pending='$(HANDOFF_SOURCE_SDC_$*)'; copies=0; \
	 while [ -n "$$pending" ]; do \
	   set -- $$pending; file=$$1; shift; pending="$$*"; \
	   test -s $$file || { echo "handoff: FAIL, $$file, sourced for the $* model, cannot be read"; exit 1; }; \
	   mkdir -p $(@D)/$*/$$(dirname $$file); \
	   sed -e '/^[[:space:]]*set_driving_cell/d' \
	       -e 's|^\([[:space:]]*source[[:space:]]\{1,\}\)constraints/|\1$(@D)/$*/constraints/|' $$file > $(@D)/$*/$$file; \
	   copies=$$((copies + 1)); \
	   pending="$$pending $$(sed -n 's|^[[:space:]]*source[[:space:]]\{1,\}\(constraints/[^[:space:]]*\).*|\1|p' $$file)"; \
	   pending=$$(echo $$pending); \
	 done; \
	 echo "handoff: $(HANDOFF_SOURCE_SDC_$*) and the files that it sources copied to $(@D)/$*, $$copies files"
	@{ echo '# $* constraints of the timing model, from $(HANDOFF_SOURCE_SDC_$*)'; \
	   echo 'source $(@D)/$*/$(HANDOFF_SOURCE_SDC_$*)'; printf '%s\n' $(HANDOFF_RESET_LINES); } > $@
	@if test -s $(@D)/$*/constraints/common.sdc && ! grep -rq set_driving_cell $(@D)/$* \
	   && ! grep -rqE '^[[:space:]]*source[[:space:]]+constraints/' $(@D)/$* \
	   && test "$$(grep -c -e '^set_false_path -from \[get_ports rst_n\]$$' -e '^set_disable_timing ' $@)" -eq 2; then \
	   echo "handoff: $@ written without set_driving_cell and with the model's reset exceptions"; \
	 else echo "handoff: FAIL, the $* model constraints in $(@D)/$* still set a driving cell, source a file of" \
	   "constraints/, do not reach common.sdc or lack the reset exceptions"; \
	   rm -f $@; exit 1; fi

$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_MODEL_SDC) $(HANDOFF_FLOW)
	$(call handoff_session,timing_$*,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_VIEWS="liberty spef",$(HANDOFF_DIR)/$(TOP)_$*.lib $(HANDOFF_DIR)/$(TOP)_$*.spef)

# The shift views time scan_en and the chains, which the functional views
# hold constant.
$(HANDOFF_SHIFT_LIBS): $(HANDOFF_DIR)/$(TOP)_shift_%.lib: $(HANDOFF_SHIFT_SDC) $(HANDOFF_FLOW)
	$(call handoff_session,timing_shift_$*,HANDOFF_CORNER=$* HANDOFF_MODE=shift HANDOFF_SDC=$(HANDOFF_SHIFT_SDC) HANDOFF_VIEWS=liberty,$@)

# The router's figures for the arcs of each mode, from the mode's model
# constraints without the reset exceptions, which only stand in for the
# exceptions that the model writer leaves out.
HANDOFF_REFERENCE_SDC       = $(HANDOFF_WORK)/model/func/$(HANDOFF_SOURCE_SDC_func)
HANDOFF_SHIFT_REFERENCE_SETTINGS = HANDOFF_SDC=$(HANDOFF_WORK)/model/shift/$(HANDOFF_SOURCE_SDC_shift) HANDOFF_VIEWS=reference

$(HANDOFF_REFERENCES): $(HANDOFF_WORK)/reference_%.tsv: $(HANDOFF_MODEL_SDC) $(HANDOFF_FLOW)
	$(call handoff_session,reference_$*,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_REFERENCE_SDC) HANDOFF_VIEWS=reference,$@)

$(HANDOFF_SHIFT_REFERENCES): $(HANDOFF_WORK)/reference_shift_%.tsv: $(HANDOFF_SHIFT_SDC) $(HANDOFF_FLOW)
	$(call handoff_session,reference_shift_$*,HANDOFF_CORNER=$* HANDOFF_MODE=shift $(HANDOFF_SHIFT_REFERENCE_SETTINGS),$@)

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v &: $(HANDOFF_FLOW)
	$(call handoff_session,abstract,HANDOFF_CORNER=ss HANDOFF_SDC=$(HANDOFF_SOURCE_SDC_func) HANDOFF_VIEWS="lef verilog",$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v)

# Each mode's flat copy is read back in a session of its own, which must
# find the same worst slacks as the sources did.
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_CONSTRAINTS) $(HANDOFF_FLOW)
	$(call handoff_session,constraints_$*,HANDOFF_CORNER=ss HANDOFF_MODE=$* HANDOFF_SDC=$(HANDOFF_SOURCE_SDC_$*) HANDOFF_VIEWS=sdc,$@)
	$(call handoff_session,reread_$*,HANDOFF_CORNER=ss HANDOFF_MODE=$* HANDOFF_VIEWS=sdc_reread HANDOFF_SDC=$@,,$@)

# The layout is streamed by the GDS step of the layout flow. A copy older
# than the database would be a stale layout, so it is refused.
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_ODB)
	@mkdir -p $(@D)
	@test -s $(HANDOFF_GDS) && ! test $(HANDOFF_ODB) -nt $(HANDOFF_GDS) \
	   || { echo "handoff gds: FAIL, $(HANDOFF_GDS) is missing or older than $(HANDOFF_ODB)"; exit 1; }
	@cp $(HANDOFF_GDS) $@
	@echo "handoff gds: PASS, copied $(HANDOFF_GDS)"

check-views: SHELL := /bin/bash
check-views: $(HANDOFF_VIEWS) $(HANDOFF_REFERENCES) $(HANDOFF_SHIFT_REFERENCES)
	@mkdir -p $(HANDOFF_WORK)
	@$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(TOP).lef --liberty $(HANDOFF_LIBS) --shift-liberty $(HANDOFF_SHIFT_LIBS) 2>&1 \
	   | tee $(HANDOFF_WORK)/check_views.log; \
	 test $${PIPESTATUS[0]} -eq 0 || { echo "check-views: FAIL, see $(HANDOFF_WORK)/check_views.log"; exit 1; }

# The check must fail on an abstract that has lost a pin, on a timing model
# whose rst_n has an arc that the integration notes do not list, on a shift
# model that has lost the setup arc of scan_en to clk, on a shift model given
# as a functional one, on an SS model whose fn_throttle reads 20 ps late, on
# an SS shift model whose scan_en to scan_out[2] arc reads 20 ps late, on
# functional router figures given as the shift ones, and on notes whose first
# lk_ pin stands 0.01 um off this database's LEF. That last case gives the
# check a second --notes, which stands over the first.
# $(1) the bad input, $(2) the case, whose check log is $(2).log in the cases
# folder and whose failure pattern is HANDOFF_CASE_$(2). Follows the check's
# command on the same shell line.
HANDOFF_CASES = $(HANDOFF_WORK)/cases
HANDOFF_CASE_dropped_pin          = "^FAIL .*not in the LEF: lk_req_addr\[7\]"
HANDOFF_CASE_reset_arc            = "^FAIL .*rst_n has arcs that the notes do not list: clk setup_rising$$"
HANDOFF_CASE_dropped_arc          = "^FAIL .*scan_en lacks arcs that the notes list: clk setup_rising$$"
HANDOFF_CASE_functional_scan_arc  = "^FAIL .*scan_en has arcs in functional mode: clk hold_rising, clk setup_rising"
HANDOFF_CASE_shifted_arc          = "^FAIL .*: fn_throttle clk max rise is .* derated by 1.05, the router has"
HANDOFF_CASE_shifted_scan_arc     = "^FAIL .*: scan_out\[2\] scan_en max rise is .* derated by 1.05, the router has"
HANDOFF_CASE_functional_reference = "^FAIL views: .*reference_ss.tsv: router figures of mode func, given as shift"
HANDOFF_CASE_moved_span           = "^FAIL .*: \`\`lk_\*\`\` spans .* the notes' column"

define view_case
rc=$$?; grep -E "^FAIL" $(HANDOFF_CASES)/$(2).log; \
 if [ $$rc -ne 0 ] && grep -q $(HANDOFF_CASE_$(2)) $(HANDOFF_CASES)/$(2).log; then \
   echo "check-views-cases: PASS, $(1) fails the check (exit $$rc)"; \
 else echo "check-views-cases: FAIL, $(1) was not caught (exit $$rc)"; exit 1; fi
endef

check-views-cases: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_LIBS) $(HANDOFF_SHIFT_LIBS) \
                   $(HANDOFF_REFERENCES) $(HANDOFF_SHIFT_REFERENCES)
	@mkdir -p $(HANDOFF_CASES)
	@python3 tests/cases/dropped_pin.py $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_CASES)/dropped_pin.lef 'lk_req_addr[7]'
	@$(HANDOFF_CHECK) --lef $(HANDOFF_CASES)/dropped_pin.lef --liberty $(HANDOFF_LIBS) --shift-liberty $(HANDOFF_SHIFT_LIBS) \
	   > $(HANDOFF_CASES)/dropped_pin.log 2>&1; $(call view_case,the dropped pin,dropped_pin)
	@python3 tests/cases/reset_arc.py $(HANDOFF_DIR)/$(TOP)_ss.lib $(HANDOFF_CASES)/reset_arc.lib
	@$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(TOP).lef --liberty $(HANDOFF_CASES)/reset_arc.lib \
	   --shift-liberty $(HANDOFF_SHIFT_LIBS) > $(HANDOFF_CASES)/reset_arc.log 2>&1; $(call view_case,the extra rst_n arc,reset_arc)
	@python3 tests/cases/dropped_arc.py $(HANDOFF_DIR)/$(TOP)_shift_ss.lib $(HANDOFF_CASES)/dropped_arc.lib
	@$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(TOP).lef --liberty $(HANDOFF_LIBS) --shift-liberty $(HANDOFF_CASES)/dropped_arc.lib \
	   > $(HANDOFF_CASES)/dropped_arc.log 2>&1; $(call view_case,the dropped scan_en setup arc,dropped_arc)
	@$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(TOP).lef --liberty $(HANDOFF_DIR)/$(TOP)_shift_ss.lib --shift-liberty $(HANDOFF_SHIFT_LIBS) \
	   > $(HANDOFF_CASES)/functional_scan_arc.log 2>&1; $(call view_case,a shift view given as a functional one,functional_scan_arc)
	@python3 tests/cases/shifted_arc.py $(HANDOFF_DIR)/$(TOP)_ss.lib $(HANDOFF_CASES)/shifted_arc.lib fn_throttle 20
	@$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(TOP).lef --liberty $(HANDOFF_CASES)/shifted_arc.lib \
	   $(filter-out %_ss.lib,$(HANDOFF_LIBS)) --shift-liberty $(HANDOFF_SHIFT_LIBS) > $(HANDOFF_CASES)/shifted_arc.log 2>&1; \
	 $(call view_case,the late fn_throttle arc,shifted_arc)
	@python3 tests/cases/shifted_arc.py $(HANDOFF_DIR)/$(TOP)_shift_ss.lib $(HANDOFF_CASES)/shifted_scan_arc.lib \
	   'scan_out[2]' 20 combinational
	@$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(TOP).lef --liberty $(HANDOFF_LIBS) --shift-liberty \
	   $(HANDOFF_CASES)/shifted_scan_arc.lib $(filter-out %_ss.lib,$(HANDOFF_SHIFT_LIBS)) > $(HANDOFF_CASES)/shifted_scan_arc.log 2>&1; \
	 $(call view_case,the late scan_en to scan_out[2] arc,shifted_scan_arc)
	@$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(TOP).lef --liberty $(HANDOFF_LIBS) --shift-liberty $(HANDOFF_SHIFT_LIBS) \
	   --shift-arc-reference $(HANDOFF_REFERENCES) > $(HANDOFF_CASES)/functional_reference.log 2>&1; \
	 $(call view_case,functional router figures as the shift ones,functional_reference)
	@python3 tests/cases/moved_span.py doc/integration.rst $(HANDOFF_CASES)/moved_span.rst '$(HANDOFF_PIN_SPAN_COLUMN)'
	@$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(TOP).lef --liberty $(HANDOFF_LIBS) --shift-liberty $(HANDOFF_SHIFT_LIBS) \
	   --notes $(HANDOFF_CASES)/moved_span.rst > $(HANDOFF_CASES)/moved_span.log 2>&1; $(call view_case,the moved lk_ span,moved_span)

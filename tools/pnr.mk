# Layout from floorplan to placement

PNR_DIR     ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/$(TOP).v
PNR_SDC     ?= constraints/func.sdc
PNR_SHIFT_SDC ?= constraints/shift.sdc
CHECK_SCAN  ?= hooked
PNR_KIT     ?=
PNR_ENV      = TOP=$(TOP) BUILD=$(BUILD) PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
               PNR_SHIFT_SDC=$(PNR_SHIFT_SDC)
PNR_SHARED   = flow/settings.tcl flow/common.tcl $(PNR_SDC) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl $(PNR_KIT)
PNR_CHECK    = CHECK_DEF=$(PNR_DIR)/5_detail_place.def CHECK_FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def \
               CHECK_SCAN=$(CHECK_SCAN) PNR_DIR=$(PNR_DIR)

.PHONY: floorplan global-place place picture check-floorplan check-floorplan-cases check-stage-cases \
        stitch check-scan check-scan-final check-scan-cases clock-tree global-route route final

floorplan: $(PNR_DIR)/3_swap.stamp
global-place: $(PNR_DIR)/4_global_place.stamp
place: $(PNR_DIR)/6_timing.stamp $(PNR_DIR)/7_ir.stamp
picture: $(PNR_DIR)/placed.png
stitch: $(PNR_DIR)/8_stitch.stamp
clock-tree: $(PNR_DIR)/9_cts.stamp
global-route: $(PNR_DIR)/11_scan_hold.stamp
route: $(PNR_DIR)/13_finish.stamp
final: $(PNR_DIR)/14_report.stamp $(PNR_DIR)/14_shift_report.stamp $(PNR_DIR)/final.gds $(PNR_DIR)/routed.png

# Each stage's stamp holds the hash of its inputs, the previous stamp among
# them, so a touched file reruns nothing and a change reruns its stage and
# every later one. laypnr's own lines go to the log, and the stage's
# progress lines to the terminal.
define pnr_stage
@mkdir -p $(PNR_DIR)
@hash=$$({ laypnr -version; echo $^; cat $^; } 2>&1 | sha256sum | cut -c1-16); \
 if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] && [ -f $(PNR_PRODUCT) ]; then \
   echo "$(PNR_STEP): inputs unchanged, $(PNR_PRODUCT) kept"; touch $@; \
 else \
   rm -f $@; echo "$(PNR_STEP): laypnr, log in $(PNR_DIR)/$(PNR_LOG).log"; \
   $(PNR_ENV) $(PNR_STAGE_ENV) bash -o pipefail -c 'laypnr -exit flow/$(PNR_STEP).tcl 2>&1 | tee $(PNR_DIR)/$(PNR_LOG).log \
     | { grep --line-buffered -E "^(-- |FAIL|Error|\[ERROR)" || true; }' \
     || { echo "$(PNR_STEP): FAIL, see $(PNR_DIR)/$(PNR_LOG).log"; exit 1; }; \
   test -f $(PNR_PRODUCT) || { echo "$(PNR_STEP): FAIL, no $(PNR_PRODUCT)"; exit 1; }; \
   echo $$hash > $@; echo "$(PNR_STEP): PASS"; \
 fi
endef

$(PNR_DIR)/%.stamp: PNR_PRODUCT = $(@:.stamp=.odb)
$(PNR_DIR)/%.stamp: PNR_LOG = $(PNR_STEP)

$(PNR_DIR)/1_floorplan.stamp: PNR_STEP = floorplan
$(PNR_DIR)/1_floorplan.stamp: $(PNR_NETLIST) $(PNR_SHARED) flow/floorplan.tcl
	$(pnr_stage)

$(PNR_DIR)/2_grid.stamp: PNR_STEP = grid
$(PNR_DIR)/2_grid.stamp: $(PNR_DIR)/1_floorplan.stamp $(PNR_SHARED) flow/grid.tcl
	$(pnr_stage)

$(PNR_DIR)/3_swap.stamp: PNR_STEP = scan_swap
$(PNR_DIR)/3_swap.stamp: $(PNR_DIR)/2_grid.stamp $(PNR_SHARED) flow/scan_swap.tcl
	$(pnr_stage)

$(PNR_DIR)/4_global_place.stamp: PNR_STEP = global_place
$(PNR_DIR)/4_global_place.stamp: $(PNR_DIR)/3_swap.stamp $(PNR_SHARED) flow/global_place.tcl
	$(pnr_stage)

$(PNR_DIR)/5_detail_place.stamp: PNR_STEP = detail_place
$(PNR_DIR)/5_detail_place.stamp: $(PNR_DIR)/4_global_place.stamp $(PNR_SHARED) flow/detail_place.tcl
	$(pnr_stage)

$(PNR_DIR)/6_timing.stamp: PNR_STEP = placed_timing
$(PNR_DIR)/6_timing.stamp: PNR_PRODUCT = $(PNR_DIR)/reports/timing_summary.rpt
$(PNR_DIR)/6_timing.stamp: $(PNR_DIR)/5_detail_place.stamp $(PNR_SHARED) flow/placed_timing.tcl
	$(pnr_stage)

$(PNR_DIR)/7_ir.stamp: PNR_STEP = placed_ir
$(PNR_DIR)/7_ir.stamp: PNR_PRODUCT = $(PNR_DIR)/reports/ir_VSS.rpt
$(PNR_DIR)/7_ir.stamp: $(PNR_DIR)/5_detail_place.stamp $(PNR_SHARED) flow/placed_ir.tcl
	$(pnr_stage)

# OpenROAD draws the picture from the DEF, since it cannot read laypnr's
# database.
# $(1) DEF, $(2) picture, $(3) log
define draw_picture
@echo "picture: $(2)"
@rm -f $(2)
@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) PNR_DIR=$(patsubst %/,%,$(dir $(1))) \
   openroad -exit -no_splash flow/picture.tcl > $(3) 2>&1 \
   || { echo "picture: FAIL, see $(3)"; exit 1; }
@test -s $(2) || { echo "picture: FAIL, no $(2)"; exit 1; }
@echo "picture: PASS"
endef

$(PNR_DIR)/placed.png: $(PNR_DIR)/5_detail_place.stamp flow/picture.tcl
	$(call draw_picture,$(PNR_DIR)/5_detail_place.def,$@,$(PNR_DIR)/picture.log)

check-floorplan: $(PNR_DIR)/5_detail_place.stamp
	@echo "check-floorplan: $(PNR_DIR)/5_detail_place.def, scan $(CHECK_SCAN)"
	@$(PNR_CHECK) bash -o pipefail -c 'openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 \
	   | tee $(PNR_DIR)/check_floorplan.log | grep -E "^(PASS|FAIL|--|[0-9]+ passed)"'

# The check must fail on a layout with a bank turned upside down.
check-floorplan-cases: $(PNR_DIR)/5_detail_place.stamp
	@mkdir -p $(PNR_DIR)/cases
	@python3 tests/cases/turned_bank.py $(PNR_DIR)/5_detail_place.def $(PNR_DIR)/cases/turned_bank.def
	@$(PNR_CHECK) CHECK_DEF=$(PNR_DIR)/cases/turned_bank.def \
	   openroad -exit -no_splash scripts/check_floorplan.tcl > $(PNR_DIR)/cases/turned_bank.log 2>&1; \
	 rc=$$?; grep -E "^FAIL" $(PNR_DIR)/cases/turned_bank.log; \
	 if [ $$rc -ne 0 ] && grep -q "^FAIL bank_orientation" $(PNR_DIR)/cases/turned_bank.log; then \
	   echo "check-floorplan-cases: PASS, the turned bank fails the check (exit $$rc)"; \
	 else \
	   echo "check-floorplan-cases: FAIL, the turned bank was not caught (exit $$rc)"; exit 1; \
	 fi

# Each stage check must stop its stage on a bad input: a constraint that
# matches nothing, an unconstrained endpoint, overlapping macros and a cell
# off its supply.
PNR_CASES = $(PNR_DIR)/cases

define pnr_expect_failure
$(PNR_ENV) PNR_DIR=$(PNR_CASES)/$(1) $(2) laypnr -exit flow/$(3).tcl > $(PNR_CASES)/$(1).log 2>&1; \
 rc=$$?; line=$$(grep -m1 -E "^FAIL: .*$(4)" $(PNR_CASES)/$(1).log); \
 if [ $$rc -ne 0 ] && [ -n "$$line" ]; then echo "$(1): PASS, $(3) stopped with '$$line'"; \
 else echo "$(1): FAIL, $(3) was not stopped (exit $$rc), see $(PNR_CASES)/$(1).log"; exit 1; fi
endef

check-stage-cases: $(PNR_DIR)/3_swap.stamp
	@mkdir -p $(PNR_CASES)/unmatched $(PNR_CASES)/unconstrained $(PNR_CASES)/overlapping_macro $(PNR_CASES)/open_supply
	@python3 tests/cases/bad_constraints.py unmatched $(PNR_SDC) $(PNR_CASES)
	@$(call pnr_expect_failure,unmatched,PNR_SDC=$(PNR_CASES)/unmatched.sdc,floorplan,warnings while reading)
	@python3 tests/cases/bad_constraints.py unconstrained $(PNR_SDC) $(PNR_CASES)
	@$(call pnr_expect_failure,unconstrained,PNR_SDC=$(PNR_CASES)/unconstrained.sdc,floorplan,check_setup findings)
	@for case in overlapping_macro open_supply; do \
	   rm -f $(PNR_CASES)/$$case/3_swap.odb; \
	   CASE=$$case CASE_SOURCE=$(PNR_DIR)/3_swap.odb CASE_TARGET=$(PNR_CASES)/$$case/3_swap.odb \
	     laypnr -exit tests/cases/broken_layout.tcl 2>&1 | grep "^broken_layout"; \
	   test -f $(PNR_CASES)/$$case/3_swap.odb || { echo "$$case: FAIL, no broken layout written"; exit 1; }; \
	 done
	@$(call pnr_expect_failure,overlapping_macro,,global_place,macro placement faults)
	@$(call pnr_expect_failure,open_supply,,global_place,supply pins are unconnected)

# Stages after placement

$(PNR_DIR)/8_stitch.stamp: PNR_STEP = scan_stitch
$(PNR_DIR)/8_stitch.stamp: $(PNR_DIR)/5_detail_place.stamp $(PNR_SHARED) flow/scan_stitch.tcl
	$(pnr_stage)

$(PNR_DIR)/9_cts.stamp: PNR_STEP = clock_tree
$(PNR_DIR)/9_cts.stamp: $(PNR_DIR)/8_stitch.stamp $(PNR_SHARED) flow/clock_tree.tcl
	$(pnr_stage)

$(PNR_DIR)/10_global_route.stamp: PNR_STEP = global_route
$(PNR_DIR)/10_global_route.stamp: $(PNR_DIR)/9_cts.stamp $(PNR_SHARED) flow/global_route.tcl
	$(pnr_stage)

$(PNR_DIR)/11_scan_hold.stamp: PNR_STEP = scan_hold
$(PNR_DIR)/11_scan_hold.stamp: $(PNR_DIR)/10_global_route.stamp $(PNR_SHARED) flow/scan_hold.tcl
	$(pnr_stage)

$(PNR_DIR)/12_detail_route.stamp: PNR_STEP = detail_route
$(PNR_DIR)/12_detail_route.stamp: $(PNR_DIR)/11_scan_hold.stamp $(PNR_SHARED) flow/detail_route.tcl
	$(pnr_stage)

# Slew and load repair on the extracted routes, as an ECO on the routed
# database; it keeps the database unchanged when nothing is near a limit.
$(PNR_DIR)/12_route_eco.stamp: PNR_STEP = route_eco
$(PNR_DIR)/12_route_eco.stamp: $(PNR_DIR)/12_detail_route.stamp $(PNR_SHARED) flow/route_eco.tcl
	$(pnr_stage)

$(PNR_DIR)/13_finish.stamp: PNR_STEP = finish
$(PNR_DIR)/13_finish.stamp: PNR_PRODUCT = $(PNR_DIR)/final.odb
$(PNR_DIR)/13_finish.stamp: $(PNR_DIR)/12_route_eco.stamp $(PNR_SHARED) flow/finish.tcl
	$(pnr_stage)

$(PNR_DIR)/14_report.stamp: PNR_STEP = final_report
$(PNR_DIR)/14_report.stamp: PNR_PRODUCT = $(PNR_DIR)/reports/final_timing.rpt
$(PNR_DIR)/14_report.stamp: $(PNR_DIR)/13_finish.stamp $(PNR_SHARED) flow/final_report.tcl
	$(pnr_stage)

# The same report in scan shift. The mode is private to this stamp, so that
# no earlier stage that it rebuilds takes it on.
$(PNR_DIR)/14_shift_report.stamp: PNR_STEP = final_report
$(PNR_DIR)/14_shift_report.stamp: PNR_LOG = final_report_shift
$(PNR_DIR)/14_shift_report.stamp: PNR_PRODUCT = $(PNR_DIR)/reports/final_shift_timing.rpt
$(PNR_DIR)/14_shift_report.stamp: private PNR_STAGE_ENV = PNR_REPORT_MODE=shift
$(PNR_DIR)/14_shift_report.stamp: $(PNR_DIR)/13_finish.stamp $(PNR_SHARED) flow/final_report.tcl
	$(pnr_stage)

# The chains are checked on the stitched layout.
check-scan: $(PNR_DIR)/8_stitch.stamp
	@echo "check-scan: $(PNR_DIR)/8_stitch.def, scan stitched"
	@$(PNR_CHECK) CHECK_DEF=$(PNR_DIR)/8_stitch.def CHECK_SCAN=stitched bash -o pipefail -c \
	   'openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 \
	   | tee $(PNR_DIR)/check_scan.log | grep -E "^(PASS|FAIL|--|[0-9]+ passed)"'

# The chains are traced again on the routed layout, through the buffers
# that repair put on them, and the trace must fail on a chain with one scan
# input unhooked.
check-scan-final: $(PNR_DIR)/13_finish.stamp
	@echo "check-scan-final: $(PNR_DIR)/final.def, scan stitched"
	@$(PNR_CHECK) CHECK_DEF=$(PNR_DIR)/final.def CHECK_SCAN=stitched bash -o pipefail -c \
	   'openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 \
	   | tee $(PNR_DIR)/check_scan_final.log | grep -E "^(PASS scan|FAIL|[0-9]+ passed)"'

check-scan-cases: $(PNR_DIR)/13_finish.stamp
	@mkdir -p $(PNR_CASES)
	@python3 tests/cases/unhook_scan_input.py $(PNR_DIR)/final.def $(PNR_CASES)/unhooked.def
	@$(PNR_CHECK) CHECK_DEF=$(PNR_CASES)/unhooked.def CHECK_SCAN=stitched \
	   openroad -exit -no_splash scripts/check_floorplan.tcl > $(PNR_CASES)/unhooked.log 2>&1; \
	 rc=$$?; grep -E "^FAIL" $(PNR_CASES)/unhooked.log; \
	 if [ $$rc -ne 0 ] && grep -q "^FAIL scan_chains" $(PNR_CASES)/unhooked.log; then \
	   echo "check-scan-cases: PASS, the unhooked scan input fails the check (exit $$rc)"; \
	 else echo "check-scan-cases: FAIL, the unhooked scan input was not caught (exit $$rc)"; exit 1; fi

# KLayout streams the GDS from the final DEF and the kit's cell layouts.
# $(1) DEF, $(2) GDS
define stream_gds
@echo "gds: $(2)"
@rm -f $(2)
@$(PYTHON_EXE) scripts/stream_gds.py --def $(1) --top $(TOP) --out $(2) > $(dir $(2))gds.log 2>&1 \
   || { tail -20 $(dir $(2))gds.log; echo "gds: FAIL, see $(dir $(2))gds.log"; exit 1; }
@grep -E "^(--|FAIL)" $(dir $(2))gds.log
@echo "gds: PASS"
endef

$(PNR_DIR)/final.gds: $(PNR_DIR)/13_finish.stamp scripts/stream_gds.py
	$(call stream_gds,$(PNR_DIR)/final.def,$@)

$(PNR_DIR)/routed.png: $(PNR_DIR)/13_finish.stamp flow/picture.tcl
	$(call draw_picture,$(PNR_DIR)/final.def,$@,$(PNR_DIR)/routed_picture.log)

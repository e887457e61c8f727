# Functional ECO: synthesis of the patched RTL and the layout stages

FECO_DIR      ?= build/feco
FECO_SRC      ?= $(FECO_DIR)/src
FECO_SYNTH    ?= $(FECO_DIR)/synth
FECO_NET       = $(FECO_SYNTH)/$(TOP).v
FECO_BASE_DIR ?= build/feco_base
FECO_ROUTED   ?= $(FECO_BASE_DIR)/final.odb
FECO_PLATFORM ?= $(ECO_PLATFORM)
FECO_EDITS     = $(FECO_DIR)/patch/edits.txt
FECO_SDC       = constraints/feco/func.sdc
FECO_SHIFT_SDC = constraints/feco/shift.sdc
FECO_NETLIST_SDC       ?= $(FECO_SDC)
FECO_NETLIST_SHIFT_SDC ?= $(FECO_SHIFT_SDC)
FECO_SHARED    = $(FECO_PLATFORM)/banned_cells.txt $(PNR_SHARED) $(wildcard constraints/feco/*.sdc) flow/feco_common.tcl
# Worst setup slack of the new paths at placement, after their own repair,
# beyond which the run stops before routing (ps)
FECO_PLACED_LIMIT ?= 100

.PHONY: feco-synth feco-place feco-route feco-layout feco-final feco-changes feco-spef

feco-synth: $(FECO_NET)

# the kept nets of the cut points, from NET=REGISTER pairs
FECO_CUT_NETS = $(foreach cut,$(FECO_CUTS),$(firstword $(subst =, ,$(cut))))

# Synthesis of the patched sources on the updated kit, with the released
# script, settings and constraints. The stamp holds the hash of every input,
# so a new patch reruns it and a touched file does not.
FECO_SYNTH_SDC  = constraints/func.sdc
FECO_SYNTH_HASH = $(shell { gatesyn --version; echo $(TOP) $(FECO_PLATFORM) $(FECO_CUT_NETS) $(FECO_SYNTH_SDC); \
                    cat $(FECO_SRC)/files.f $$(cat $(FECO_SRC)/files.f 2>/dev/null) tools/synth.tcl tools/synth_feco.tcl \
                      constraints/*.sdc constraints/feco/*.sdc /opt/signoff/sdc.tcl; } 2>&1 | sha256sum | cut -c1-16)

$(FECO_NET): $(FECO_SRC_STAMP) tools/synth.tcl tools/synth_feco.tcl $(FECO_PLATFORM)/banned_cells.txt
	@mkdir -p $(FECO_SYNTH)
	@if [ -f $@ ] && [ "$$(cat $(FECO_SYNTH)/inputs.hash 2>/dev/null)" = "$(FECO_SYNTH_HASH)" ]; then \
	   echo "feco-synth: inputs unchanged, $@ kept"; exit 0; fi; \
	 echo "feco-synth: $(TOP) from $(FECO_SRC)/files.f on $(FECO_PLATFORM)"; \
	 rm -f $@ $(FECO_SYNTH)/inputs.hash; \
	 ( PLATFORM_DIR=$(FECO_PLATFORM) FECO_CUT_NETS="$(FECO_CUT_NETS)" gatesyn --run-record $(FECO_SYNTH)/run.json tools/synth_feco.tcl \
	     $(TOP) $(FECO_SRC)/files.f $(FECO_SYNTH) $(FECO_SYNTH_SDC) 2>&1; echo $$? > $(FECO_SYNTH)/synth.rc ) \
	   > $(FECO_SYNTH)/synth.log; \
	 grep -E "^synth:|FLOW-040" $(FECO_SYNTH)/synth.log; \
	 test "$$(cat $(FECO_SYNTH)/synth.rc)" = 0 || { echo "feco-synth: FAIL, see $(FECO_SYNTH)/synth.log"; rm -f $@; exit 1; }; \
	 ! grep -n 'SDC-002' $(FECO_SYNTH)/synth.log || { echo "feco-synth: FAIL, constraints not applied"; rm -f $@; exit 1; }; \
	 echo "$(FECO_SYNTH_HASH)" > $(FECO_SYNTH)/inputs.hash; \
	 echo "feco-synth: PASS $@"

# Layout stages on a copy of the routed database that the round starts
# from. Each stage saves its database and reruns when the hash of its
# inputs changes, the previous stage's stamp among them.
$(FECO_DIR)/0_eco.odb: $(FECO_ROUTED)
	@mkdir -p $(@D)
	@cp $< $@
	@echo "feco: $@ copied from $<"

$(FECO_DIR)/%.stamp: private PNR_DIR = $(FECO_DIR)
$(FECO_DIR)/%.stamp: private PNR_SDC = $(FECO_SDC)
$(FECO_DIR)/%.stamp: private PNR_SHIFT_SDC = $(FECO_SHIFT_SDC)
$(FECO_DIR)/%.stamp: private PNR_PRODUCT = $(@:.stamp=.odb)
$(FECO_DIR)/%.stamp: private PNR_LOG = $(PNR_STEP)
$(FECO_DIR)/%.stamp: private PNR_STAGE_ENV = PLATFORM_DIR=$(FECO_PLATFORM) FECO_EDITS=$(FECO_EDITS)

$(FECO_DIR)/1_feco_netlist.stamp: private PNR_STEP = feco_netlist
# The netlist stage reads the constraints of the database that it starts
# from: the released ones on the ECO database, which has none of the
# revision's registers, and the revision's on a round before.
$(FECO_DIR)/1_feco_netlist.stamp: private PNR_SDC = $(FECO_NETLIST_SDC)
$(FECO_DIR)/1_feco_netlist.stamp: private PNR_SHIFT_SDC = $(FECO_NETLIST_SHIFT_SDC)
$(FECO_DIR)/1_feco_netlist.stamp: $(FECO_DIR)/0_eco.odb $(FECO_EDITS) $(FECO_SHARED) flow/feco_netlist.tcl
	$(pnr_stage)

$(FECO_DIR)/2_feco_place.stamp: private PNR_STEP = feco_place
$(FECO_DIR)/2_feco_place.stamp: $(FECO_DIR)/1_feco_netlist.stamp $(FECO_SHARED) flow/feco_place.tcl
	$(pnr_stage)

$(FECO_DIR)/3_feco_clock.stamp: private PNR_STEP = feco_clock
$(FECO_DIR)/3_feco_clock.stamp: $(FECO_DIR)/2_feco_place.stamp $(FECO_SHARED) flow/feco_clock.tcl
	$(pnr_stage)

$(FECO_DIR)/4_feco_stitch.stamp: private PNR_STEP = feco_stitch
$(FECO_DIR)/4_feco_stitch.stamp: $(FECO_DIR)/3_feco_clock.stamp $(FECO_SHARED) flow/feco_stitch.tcl
	$(pnr_stage)

# Placed timing of the new paths, before repair and after it, in both
# modes; the second is judged before any routing.
$(FECO_DIR)/4_feco_timing.stamp: private PNR_STEP = feco_timing
$(FECO_DIR)/4_feco_timing.stamp: private PNR_LOG = feco_timing_unrepaired
$(FECO_DIR)/4_feco_timing.stamp: private PNR_PRODUCT = $(FECO_DIR)/reports/feco_unrepaired_paths.rpt
$(FECO_DIR)/4_feco_timing.stamp: private PNR_STAGE_ENV = PLATFORM_DIR=$(FECO_PLATFORM) FECO_TIMING_FROM=4_feco_stitch \
                                   FECO_TIMING_TAG=feco_unrepaired FECO_TIMING_JUDGE=0
$(FECO_DIR)/4_feco_timing.stamp: $(FECO_DIR)/4_feco_stitch.stamp $(FECO_SHARED) flow/feco_timing.tcl
	$(pnr_stage)

$(FECO_DIR)/5_feco_repair.stamp: private PNR_STEP = feco_repair
$(FECO_DIR)/5_feco_repair.stamp: $(FECO_DIR)/4_feco_stitch.stamp $(FECO_SHARED) flow/feco_repair.tcl
	$(pnr_stage)

$(FECO_DIR)/5_feco_timing.stamp: private PNR_STEP = feco_timing
$(FECO_DIR)/5_feco_timing.stamp: private PNR_PRODUCT = $(FECO_DIR)/reports/feco_placed_paths.rpt
$(FECO_DIR)/5_feco_timing.stamp: private PNR_STAGE_ENV = PLATFORM_DIR=$(FECO_PLATFORM) FECO_TIMING_FROM=5_feco_repair \
                                   FECO_PLACED_LIMIT=$(FECO_PLACED_LIMIT)
$(FECO_DIR)/5_feco_timing.stamp: $(FECO_DIR)/5_feco_repair.stamp $(FECO_DIR)/4_feco_timing.stamp \
                                 $(FECO_SHARED) flow/feco_timing.tcl
	$(pnr_stage)

$(FECO_DIR)/5_feco_timing_shift.stamp: private PNR_STEP = feco_timing
$(FECO_DIR)/5_feco_timing_shift.stamp: private PNR_LOG = feco_timing_shift
$(FECO_DIR)/5_feco_timing_shift.stamp: private PNR_PRODUCT = $(FECO_DIR)/reports/feco_placed_shift_paths.rpt
$(FECO_DIR)/5_feco_timing_shift.stamp: private PNR_STAGE_ENV = PLATFORM_DIR=$(FECO_PLATFORM) FECO_TIMING_FROM=5_feco_repair \
                                         FECO_TIMING_TAG=feco_placed_shift FECO_TIMING_MODE=shift FECO_TIMING_JUDGE=0
$(FECO_DIR)/5_feco_timing_shift.stamp: $(FECO_DIR)/5_feco_repair.stamp $(FECO_SHARED) flow/feco_timing.tcl
	$(pnr_stage)

# Routing of the touched nets, hold repair in shift on the routes, and
# repair in the functional mode on the routes
$(FECO_DIR)/6_feco_route.stamp: private PNR_STEP = feco_route
$(FECO_DIR)/6_feco_route.stamp: $(FECO_DIR)/5_feco_timing.stamp $(FECO_DIR)/5_feco_timing_shift.stamp \
                                $(FECO_SHARED) flow/feco_route.tcl
	$(pnr_stage)

# The scope of the repairs on the routes is a file of the round, so that a
# change of it reruns them: design on the routed ECO database, round on a
# round before, where only the round's cells and nets and the old cells of
# paths that miss are repaired.
FECO_ROUND_SCOPE ?= round

.PHONY: feco-round-scope

$(FECO_DIR)/round_scope.txt: feco-round-scope
	@mkdir -p $(@D)
	@[ "$$(cat $@ 2>/dev/null)" = "$(FECO_ROUND_SCOPE)" ] || echo "$(FECO_ROUND_SCOPE)" > $@

$(FECO_DIR)/7_feco_scan_hold.stamp: private PNR_STEP = feco_scan_hold
$(FECO_DIR)/7_feco_scan_hold.stamp: $(FECO_DIR)/6_feco_route.stamp $(FECO_DIR)/round_scope.txt $(FECO_SHARED) \
                                    flow/feco_scan_hold.tcl
	$(pnr_stage)

$(FECO_DIR)/9_feco_repair_final.stamp: private PNR_STEP = feco_repair_final
$(FECO_DIR)/9_feco_repair_final.stamp: $(FECO_DIR)/8_feco_repair_routed.stamp $(FECO_DIR)/round_scope.txt \
                                       $(FECO_SHARED) flow/feco_repair_final.tcl
	$(pnr_stage)

$(FECO_DIR)/8_feco_repair_routed.stamp: private PNR_STEP = feco_repair_routed
$(FECO_DIR)/8_feco_repair_routed.stamp: $(FECO_DIR)/7_feco_scan_hold.stamp $(FECO_DIR)/round_scope.txt \
                                        $(FECO_SHARED) flow/feco_repair_routed.tcl
	$(pnr_stage)

$(FECO_DIR)/13_finish.stamp: private PNR_STEP = finish
$(FECO_DIR)/13_finish.stamp: private PNR_PRODUCT = $(FECO_DIR)/final.odb
$(FECO_DIR)/13_finish.stamp: private PNR_STAGE_ENV = PLATFORM_DIR=$(FECO_PLATFORM) PNR_FINISH_FROM=9_feco_repair_final
$(FECO_DIR)/13_finish.stamp: $(FECO_DIR)/9_feco_repair_final.stamp $(FECO_SHARED) flow/finish.tcl
	$(pnr_stage)

$(FECO_DIR)/14_report.stamp: private PNR_STEP = final_report
$(FECO_DIR)/14_report.stamp: private PNR_PRODUCT = $(FECO_DIR)/reports/final_timing.rpt
$(FECO_DIR)/14_report.stamp: $(FECO_DIR)/13_finish.stamp $(FECO_SHARED) flow/final_report.tcl
	$(pnr_stage)

$(FECO_DIR)/14_shift_report.stamp: private PNR_STEP = final_report
$(FECO_DIR)/14_shift_report.stamp: private PNR_LOG = final_report_shift
$(FECO_DIR)/14_shift_report.stamp: private PNR_PRODUCT = $(FECO_DIR)/reports/final_shift_timing.rpt
$(FECO_DIR)/14_shift_report.stamp: private PNR_STAGE_ENV = PLATFORM_DIR=$(FECO_PLATFORM) PNR_REPORT_MODE=shift
$(FECO_DIR)/14_shift_report.stamp: $(FECO_DIR)/13_finish.stamp $(FECO_SHARED) flow/final_report.tcl
	$(pnr_stage)

feco-place: $(FECO_DIR)/5_feco_timing.stamp
feco-route: $(FECO_DIR)/9_feco_repair_final.stamp
feco-layout: $(FECO_DIR)/13_finish.stamp
feco-final: $(FECO_DIR)/14_report.stamp $(FECO_DIR)/14_shift_report.stamp

# Changed instances with their setup and hold slack before (the routed
# database that the round starts from) and after, both on the updated kit. The released step reads its
# starting database as 0_signoff.
feco-changes: $(FECO_DIR)/reports/feco_changes.csv

$(FECO_DIR)/reports/feco_changes.csv: $(FECO_DIR)/13_finish.stamp $(FECO_DIR)/0_eco.odb flow/eco_changes.tcl
	@ln -sfn 0_eco.odb $(FECO_DIR)/0_signoff.odb
	@echo "feco-changes: laypnr, logs in $(FECO_DIR)/feco_changes_*.log"
	@for step in before after; do \
	   $(PNR_ENV) PNR_DIR=$(FECO_DIR) PLATFORM_DIR=$(FECO_PLATFORM) ECO_CHANGES_STEP=$$step bash -o pipefail -c \
	     "laypnr -exit flow/eco_changes.tcl 2>&1 | tee $(FECO_DIR)/feco_changes_$$step.log | grep -E '^(-- |FAIL)'" \
	     || { echo "feco-changes: FAIL, see $(FECO_DIR)/feco_changes_$$step.log"; exit 1; }; \
	 done
	@mv $(FECO_DIR)/reports/eco_changes.csv $@
	@echo "feco-changes: PASS, $@"

# Parasitics of the final layout for each corner. ASAP7 has one rule set,
# so the three files hold the same values.
FECO_SPEFS = $(foreach corner,ss tt ff,$(FECO_DIR)/spef/$(TOP)_$(corner).spef)

feco-spef: $(FECO_SPEFS)

$(FECO_DIR)/spef/$(TOP)_%.spef: $(FECO_DIR)/13_finish.stamp flow/handoff.tcl
	@mkdir -p $(@D)
	@TOP=$(TOP) BUILD=$(BUILD) HANDOFF_DIR=$(@D) HANDOFF_ODB=$(FECO_DIR)/final.odb HANDOFF_WORK=$(@D)/work \
	   HANDOFF_CORNER=$* HANDOFF_VIEWS=spef HANDOFF_SDC=$(FECO_SDC) PLATFORM_DIR=$(FECO_PLATFORM) \
	   laypnr -exit flow/handoff.tcl > $(@D)/spef_$*.log 2>&1 \
	   || { echo "feco-spef: FAIL, see $(@D)/spef_$*.log"; exit 1; }
	@test -s $@ || { echo "feco-spef: FAIL, no $@"; exit 1; }
	@echo "feco-spef: $@"

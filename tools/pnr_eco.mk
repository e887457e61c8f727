# Kit update ECO on the signed-off database

ECO_DIR      ?= $(BUILD)/eco
ECO_KIT_DIR  ?= $(BUILD)/kit_update
ECO_PLATFORM  = $(ECO_KIT_DIR)/asap7
ECO_KIT       = $(ECO_KIT_DIR)/kit.stamp
ECO_SHARED    = $(ECO_KIT) $(PNR_SHARED)

.PHONY: doc-pictures kit-update eco eco-route eco-changes eco-handoff eco-checks check-banned check-banned-cases \
        check-banned-synth check-banned-final \
        check-macros check-macros-cases

kit-update: $(ECO_KIT)
eco-route: $(ECO_DIR)/2_eco_repair.stamp
eco: $(ECO_DIR)/14_report.stamp $(ECO_DIR)/14_shift_report.stamp $(ECO_DIR)/final.gds \
     $(ECO_DIR)/routed.png eco-changes check-banned

# The updated platform links every file of the installed one but the
# Liberty files with banned cells, the wire estimates and the extraction
# rules. The stamp holds the hash of the script that wrote it.
$(ECO_KIT): scripts/kit_update.py
	@hash=$$(cat $^ | sha256sum | cut -c1-16); \
	 if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] && [ -f $(ECO_PLATFORM)/banned_cells.txt ]; then \
	   echo "kit-update: script unchanged, $(ECO_PLATFORM) kept"; touch $@; \
	 else \
	   rm -rf $(ECO_PLATFORM) $@; \
	   python3 scripts/kit_update.py --platform $(FLOW_HOME)/platforms/asap7 --out $(ECO_PLATFORM) \
	     || { echo "kit-update: FAIL"; exit 1; }; \
	   echo $$hash > $@; \
	 fi

# The ECO starts from the signed-off database.
$(ECO_DIR)/0_signoff.odb: $(PNR_DIR)/13_finish.stamp
	@mkdir -p $(@D)
	@cp $(PNR_DIR)/final.odb $@
	@echo "eco: $@ copied from $(PNR_DIR)/final.odb"

$(ECO_DIR)/%.stamp: private PNR_DIR = $(ECO_DIR)
$(ECO_DIR)/%.stamp: private PNR_PRODUCT = $(@:.stamp=.odb)
$(ECO_DIR)/%.stamp: private PNR_LOG = $(PNR_STEP)
$(ECO_DIR)/%.stamp: private PNR_STAGE_ENV = PLATFORM_DIR=$(ECO_PLATFORM)

$(ECO_DIR)/1_eco_swap.stamp: private PNR_STEP = eco_swap
$(ECO_DIR)/1_eco_swap.stamp: $(ECO_DIR)/0_signoff.odb $(ECO_SHARED) flow/eco_swap.tcl
	$(pnr_stage)

$(ECO_DIR)/2_eco_repair.stamp: private PNR_STEP = eco_repair
$(ECO_DIR)/2_eco_repair.stamp: $(ECO_DIR)/1_eco_swap.stamp $(ECO_SHARED) flow/eco_repair.tcl
	$(pnr_stage)

$(ECO_DIR)/13_finish.stamp: private PNR_STEP = finish
$(ECO_DIR)/13_finish.stamp: private PNR_PRODUCT = $(ECO_DIR)/final.odb
$(ECO_DIR)/13_finish.stamp: private PNR_STAGE_ENV = PLATFORM_DIR=$(ECO_PLATFORM) PNR_FINISH_FROM=2_eco_repair
$(ECO_DIR)/13_finish.stamp: $(ECO_DIR)/2_eco_repair.stamp $(ECO_SHARED) flow/finish.tcl
	$(pnr_stage)

$(ECO_DIR)/14_report.stamp: private PNR_STEP = final_report
$(ECO_DIR)/14_report.stamp: private PNR_PRODUCT = $(ECO_DIR)/reports/final_timing.rpt
$(ECO_DIR)/14_report.stamp: $(ECO_DIR)/13_finish.stamp $(ECO_SHARED) flow/final_report.tcl
	$(pnr_stage)

$(ECO_DIR)/14_shift_report.stamp: private PNR_STEP = final_report
$(ECO_DIR)/14_shift_report.stamp: private PNR_LOG = final_report_shift
$(ECO_DIR)/14_shift_report.stamp: private PNR_PRODUCT = $(ECO_DIR)/reports/final_shift_timing.rpt
$(ECO_DIR)/14_shift_report.stamp: private PNR_STAGE_ENV = PLATFORM_DIR=$(ECO_PLATFORM) PNR_REPORT_MODE=shift
$(ECO_DIR)/14_shift_report.stamp: $(ECO_DIR)/13_finish.stamp $(ECO_SHARED) flow/final_report.tcl
	$(pnr_stage)

# The cell layouts and pin shapes are the installed kit's, so the ECO's GDS
# streams the same way.
$(ECO_DIR)/final.gds: $(ECO_DIR)/13_finish.stamp scripts/stream_gds.py
	$(call stream_gds,$(ECO_DIR)/final.def,$@)

$(ECO_DIR)/routed.png: $(ECO_DIR)/13_finish.stamp flow/picture.tcl
	$(call draw_picture,$(ECO_DIR)/final.def,$@,$(ECO_DIR)/routed_picture.log)

# Changed instances with setup and hold slack before (signed-off database,
# installed kit) and after (ECO database, updated kit).
eco-changes: $(ECO_DIR)/reports/eco_changes.csv

$(ECO_DIR)/reports/eco_changes.csv: $(ECO_DIR)/13_finish.stamp $(ECO_DIR)/0_signoff.odb flow/eco_changes.tcl
	@echo "eco-changes: laypnr, logs in $(ECO_DIR)/eco_changes_*.log"
	@$(PNR_ENV) PNR_DIR=$(ECO_DIR) ECO_CHANGES_STEP=before bash -o pipefail -c \
	   'laypnr -exit flow/eco_changes.tcl 2>&1 | tee $(ECO_DIR)/eco_changes_before.log | grep -E "^(-- |FAIL)"' \
	   || { echo "eco-changes: FAIL, see $(ECO_DIR)/eco_changes_before.log"; exit 1; }
	@$(PNR_ENV) PNR_DIR=$(ECO_DIR) PLATFORM_DIR=$(ECO_PLATFORM) ECO_CHANGES_STEP=after bash -o pipefail -c \
	   'laypnr -exit flow/eco_changes.tcl 2>&1 | tee $(ECO_DIR)/eco_changes_after.log | grep -E "^(-- |FAIL)"' \
	   || { echo "eco-changes: FAIL, see $(ECO_DIR)/eco_changes_after.log"; exit 1; }
	@test -s $@ || { echo "eco-changes: FAIL, no $@"; exit 1; }
	@echo "eco-changes: PASS"

# No banned cell may remain in the ECO netlist, and the signed-off netlist,
# which has them, must fail the same check.
check-banned: $(ECO_DIR)/13_finish.stamp $(ECO_KIT)
	@python3 scripts/check_banned.py --banned $(ECO_PLATFORM)/banned_cells.txt --netlist $(ECO_DIR)/final.v

# A layout built on the updated kit, and its netlist from synthesis, must
# have no banned cell either.
check-banned-synth: $(CHECKS_SYNTH) $(ECO_KIT)
	@python3 scripts/check_banned.py --banned $(ECO_PLATFORM)/banned_cells.txt --netlist $(CHECKS_SYNTH)

check-banned-final: $(PNR_DIR)/13_finish.stamp $(ECO_KIT)
	@python3 scripts/check_banned.py --banned $(ECO_PLATFORM)/banned_cells.txt --netlist $(PNR_DIR)/final.v

check-banned-cases: $(PNR_DIR)/13_finish.stamp $(ECO_KIT)
	@mkdir -p $(ECO_DIR)/cases
	@python3 scripts/check_banned.py --banned $(ECO_PLATFORM)/banned_cells.txt --netlist $(PNR_DIR)/final.v \
	   > $(ECO_DIR)/cases/check_banned.log 2>&1; \
	 $(call expect_failure,check-banned-cases,$(ECO_DIR)/cases/check_banned.log,banned instances among)

# Nothing in the ECO's sign-off configuration holds the macros, so each one
# is compared with the signed-off layout, and a bank moved by one site must
# fail the same comparison.
CHECK_MACROS = python3 scripts/check_macros.py --lef $(wildcard $(KIT_LEF_DIR)/*.lef) --reference $(PNR_DIR)/final.def

check-macros: $(ECO_DIR)/13_finish.stamp $(PNR_DIR)/13_finish.stamp
	@$(CHECK_MACROS) --layout $(PNR_DIR)/final.def
	@$(CHECK_MACROS) --layout $(ECO_DIR)/final.def

check-macros-cases: $(ECO_DIR)/13_finish.stamp $(PNR_DIR)/13_finish.stamp
	@mkdir -p $(ECO_DIR)/cases
	@python3 tests/cases/moved_bank.py $(ECO_DIR)/final.def $(ECO_DIR)/cases/moved_bank.def
	@$(CHECK_MACROS) --layout $(ECO_DIR)/cases/moved_bank.def > $(ECO_DIR)/cases/check_macros.log 2>&1; \
	 $(call expect_failure,check-macros-cases,$(ECO_DIR)/cases/check_macros.log,^FAIL .*: fakeram_256x128 moved by)

# Hand-off views of the ECO database, with the updated kit's timing.
eco-handoff: eco
	@$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(BUILD)/handoff/eco HANDOFF_ODB=$(ECO_DIR)/final.odb \
	   HANDOFF_PLATFORM=$(ECO_PLATFORM)
	@cp $(ECO_DIR)/reports/eco_changes.csv $(BUILD)/handoff/eco/$(TOP)_eco_changes.csv
	@echo "eco-handoff: PASS, views and the list of changed instances in $(BUILD)/handoff/eco"

# The own checks on the ECO layout: floorplan and chains, macro placement,
# outputs after reset, the scan flush, the SLVT share and the layout summary.
eco-checks: eco
	@echo "eco-checks: floorplan and scan on $(ECO_DIR)/final.def"
	@$(PNR_CHECK) CHECK_DEF=$(ECO_DIR)/final.def CHECK_SCAN=stitched bash -o pipefail -c \
	   'openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 \
	   | tee $(ECO_DIR)/check_floorplan.log | grep -E "^(FAIL|[0-9]+ passed)"'
	@$(MAKE) --no-print-directory check-macros check-macros-cases
	@$(MAKE) --no-print-directory xcheck-final scan-flush slvt-share-final layout-summary \
	   CHECKS_DIR=$(ECO_DIR)/checks CHECKS_FINAL=$(ECO_DIR)/final.v CHECKS_DEF=$(ECO_DIR)/final.def
	@echo "eco-checks: PASS"

# Small pictures of both routed layouts for the documents, drawn from the
# final DEFs.
doc-pictures: $(PNR_DIR)/13_finish.stamp $(ECO_DIR)/13_finish.stamp flow/picture.tcl
	@for pair in $(PNR_DIR):chitose_sdh_routed $(ECO_DIR):chitose_sdh_eco_routed; do \
	   dir=$${pair%%:*}; name=$${pair##*:}; \
	   QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$dir/final.def PICTURE_FILE=doc/images/$$name.png \
	     PICTURE_RESOLUTION=0.4 PNR_DIR=$$dir openroad -exit -no_splash flow/picture.tcl > $$dir/doc_picture.log 2>&1 \
	     && test -s doc/images/$$name.png || { echo "doc-pictures: FAIL, see $$dir/doc_picture.log"; exit 1; }; \
	   echo "doc-pictures: doc/images/$$name.png"; \
	 done

# The routed ECO database timed against the 1.2 GHz speed grade's
# constraints on the updated kit, with the failing setup endpoints summed by
# path class: the plan of the speed grade starts from it.
RETIME_DIR ?= $(BUILD)/eco_retime
RETIME_SDC ?= constraints/1g2/func.sdc

.PHONY: eco-retime

eco-retime: $(ECO_DIR)/13_finish.stamp $(RETIME_SDC) flow/retime_report.tcl
	@mkdir -p $(RETIME_DIR)
	@ln -sfn $(abspath $(ECO_DIR)/final.odb) $(RETIME_DIR)/final.odb
	@echo "eco-retime: $(ECO_DIR)/final.odb against $(RETIME_SDC), log in $(RETIME_DIR)/retime_report.log"
	@$(PNR_ENV) PNR_DIR=$(RETIME_DIR) PNR_SDC=$(RETIME_SDC) PLATFORM_DIR=$(ECO_PLATFORM) bash -o pipefail -c \
	   'laypnr -exit flow/retime_report.tcl 2>&1 | tee $(RETIME_DIR)/retime_report.log | { grep -E "^(-- |FAIL)" || true; }' \
	   || { echo "eco-retime: FAIL, see $(RETIME_DIR)/retime_report.log"; exit 1; }
	@test -s $(RETIME_DIR)/reports/retimed_classes.rpt || { echo "eco-retime: FAIL, no class report"; exit 1; }
	@head -25 $(RETIME_DIR)/reports/retimed_classes.rpt
	@echo "eco-retime: PASS"

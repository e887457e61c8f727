# Functional ECO chitose_sdh-feco: patched sources

# The released rtl/, tb/, tests/ and model/ stay as they are. Every change
# of the revision is a patch in eco/, applied to a copy in build/feco/src.
FECO_DIR      = build/feco
FECO_SRC      = $(FECO_DIR)/src
FECO_PATCHES  = $(sort $(wildcard eco/*.patch))
FECO_SRC_HASH := $(shell cat eco/feco.mk $(FECO_PATCHES) $$(git ls-files rtl tb tests model macros 2>/dev/null) 2>/dev/null \
                   | sha256sum | cut -c1-16)
FECO_SRC_STAMP = $(FECO_SRC)/patched.$(FECO_SRC_HASH)

# Layout rounds
# The revision is laid out in two rounds. The first takes the patches of the
# revision's earlier layout onto the routed ECO database, in build/feco_base.
# The second takes the whole revision onto the first round's routed
# database, so that the first round's cells keep their places and wires and
# the later patches' cells and repairs come on top.
FECO_LATER_PATCHES = eco/rtl_kept_open.patch
FECO_BASE_PATCHES  = $(filter-out $(FECO_LATER_PATCHES),$(FECO_PATCHES))
FECO_BASE_CUTS     = fence_inbound_open=u_control.inbound_open

.PHONY: feco-src

feco-src: $(FECO_SRC_STAMP)

# Copy the released sources and apply each patch in name order; a patch that
# does not apply cleanly fails the target.
$(FECO_SRC_STAMP):
	@rm -rf $(FECO_SRC)
	@mkdir -p $(FECO_SRC)
	@cp -r rtl tb tests model macros $(FECO_SRC)/
	@for patch in $(FECO_PATCHES); do \
	   echo "feco-src: applying $$patch"; \
	   patch -d $(FECO_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch \
	     || { echo "feco-src: FAIL, $$patch does not apply"; rm -rf $(FECO_SRC); exit 1; }; \
	 done
	@sed -e 's|^rtl/|$(FECO_SRC)/rtl/|' $(FECO_SRC)/rtl/files.f > $(FECO_SRC)/files.f
	@touch $@
	@echo "feco-src: PASS, patched sources in $(FECO_SRC)"

# Bench runs over seeds on the revision's RTL, outside CI
# The thirteen runs with seeds 1 to 20 on the revision at 1.0 ns, at
# FENCE_DEPTH 48 and at 833 ps; every failure is listed and fails the target.
# The bench prints the peaks of transactions in flight and of waiting lines,
# which the report collects.
FECO_DESIGNS = $(FECO_DIR)/designs

.PHONY: feco-seed-regression

feco-seed-regression: feco-src
	@mkdir -p $(FECO_DESIGNS)
	@python3 scripts/design_variant.py designs/$(TOP)_feco.json $(FECO_DESIGNS)/d48.json --define SDH_FENCE_DEPTH=48
	@python3 scripts/design_variant.py designs/$(TOP)_feco.json $(FECO_DESIGNS)/1g2.json --period 0.833
	@python3 scripts/seed_regression.py --design $(TOP)-feco=designs/$(TOP)_feco.json \
	   --design $(TOP)-feco-d48=$(FECO_DESIGNS)/d48.json --design $(TOP)-feco-833=$(FECO_DESIGNS)/1g2.json \
	   --seeds 1-20 $(SEED_ARGS) --note "peak of" \
	   --work $(FECO_DIR)/seeds/regression --report $(FECO_DIR)/seeds/regression/report.txt

# Own checks on the revision's RTL, netlists and layout, with the released
# benches and the revision's files
FECO_CHECKS = $(FECO_DIR)/checks

.PHONY: feco-xcheck-rtl feco-xcheck-synth feco-xcheck-final feco-scan-flush

feco-xcheck-rtl: feco-src
	@$(MAKE) --no-print-directory xcheck-rtl XCHECK_FILES=$(FECO_SRC)/files.f CHECKS_DIR=$(FECO_CHECKS)

feco-xcheck-synth:
	@$(MAKE) --no-print-directory xcheck-synth CHECKS_SYNTH=$(FECO_DIR)/synth/$(TOP).v CHECKS_DIR=$(FECO_CHECKS)

feco-xcheck-final:
	@$(MAKE) --no-print-directory xcheck-final CHECKS_FINAL=$(FECO_DIR)/final.v CHECKS_DIR=$(FECO_CHECKS)

feco-scan-flush:
	@$(MAKE) --no-print-directory scan-flush CHECKS_FINAL=$(FECO_DIR)/final.v SCAN_CHAINS=$(FECO_DIR)/scan_chains.txt \
	   CHECKS_DIR=$(FECO_CHECKS)

# Synchronizer settling of the revision: the released table's check, and the
# failure rate of its nine synchronizers (five into clk, four into hclk)
.PHONY: feco-synchronizer-mtbf

feco-synchronizer-mtbf:
	@mkdir -p $(FECO_DIR)/synchronizers/runs
	@python3 scripts/synchronizer_mtbf.py --work $(FECO_DIR)/synchronizers/runs --design-counts 5,4 \
	   --report $(FECO_DIR)/synchronizers/synchronizer_mtbf.txt

# Synthesis reads the patched sources.
$(FECO_NET): $(FECO_SRC_STAMP)

# Size of the patch
# Registers pair by name with the netlist of the routed database that the
# round starts from. Each register's next state, each clock gate enable,
# macro input and output is compared with simulation and proved with SAT
# sweeping. In the first round the fence table's gated inbound_open is a cut
# point in place of the control's register. The same run writes the edits
# that give the routed netlist the patched function, and reruns only when
# the content of its inputs changes. New cells and nets take a prefix of
# their round's own.
FECO_REPORTS = $(FECO_DIR)/reports
FECO_CUTS   ?=
FECO_PREFIX ?= feco2

.PHONY: feco-measure

feco-measure: $(FECO_EDITS)

FECO_ROUTED_NET   = $(FECO_ROUTED:.odb=.v)
FECO_MEASURE_HASH = $(shell cat $(FECO_ROUTED_NET) $(FECO_NET) scripts/feco_patch.py scripts/netlist_cones.py 2>&1 \
                      | { cat; echo $(FECO_CUTS) $(FECO_PREFIX); } | sha256sum | cut -c1-16)

$(FECO_EDITS): $(FECO_NET) $(FECO_ROUTED_NET) scripts/feco_patch.py scripts/netlist_cones.py
	@mkdir -p $(FECO_REPORTS) $(@D)
	@if [ -f $@ ] && [ "$$(cat $(@D)/inputs.hash 2>/dev/null)" = "$(FECO_MEASURE_HASH)" ]; then \
	   echo "feco-measure: inputs unchanged, $@ kept"; touch $@; exit 0; fi; \
	 rm -f $(@D)/inputs.hash; \
	 python3 scripts/feco_patch.py --routed $(FECO_ROUTED_NET) --patched $(FECO_NET) \
	   --lib-dir $(FECO_PLATFORM)/lib/NLDM $(addprefix --cut ,$(FECO_CUTS)) --name-prefix $(FECO_PREFIX) \
	   --synchronizer '*sync_stage1*' --synchronizer '*sync_stage2*' \
	   --report $(FECO_REPORTS)/patch_size.txt --json $(FECO_REPORTS)/patch_size.json \
	   --patch $@.tmp --work $(@D)/proofs > $(@D)/feco_patch.log 2>&1 \
	   || { tail -20 $(@D)/feco_patch.log; echo "feco-measure: FAIL, see $(@D)/feco_patch.log"; rm -f $@.tmp; exit 1; }; \
	 grep "^feco-patch:" $(@D)/feco_patch.log; \
	 mv $@.tmp $@; \
	 echo "$(FECO_MEASURE_HASH)" > $(@D)/inputs.hash; \
	 echo "feco-measure: PASS, report in $(FECO_REPORTS)/patch_size.txt"

# Directed runs of the reset report, the throttle and the inbound drain on
# the revision's RTL; the released RTL is their bad input and must fail each.
# A copy of the revision with the KEPT peak one edge late fails the drain
# runs' KEPT reads, and one whose peak and full bit clear one edge after the
# opening fails kept_open.
.PHONY: feco-directed feco-directed-cases

feco-directed: feco-src
	@$(MAKE) --no-print-directory reset-report FILES=$(FECO_SRC)/files.f
	@$(MAKE) --no-print-directory fence-throttle FILES=$(FECO_SRC)/files.f
	@$(MAKE) --no-print-directory drain-progress FILES=$(FECO_SRC)/files.f

feco-directed-cases: feco-src
	@mkdir -p $(FECO_DIR)/cases
	@$(MAKE) --no-print-directory reset-report FILES=rtl/files.f > $(FECO_DIR)/cases/reset_report_released.log 2>&1; \
	 $(call expect_failure,feco-directed-cases,$(FECO_DIR)/cases/reset_report_released.log,^reset-report: FAIL.* cases differ from the rule at 1.000 ns)
	@$(MAKE) --no-print-directory fence-throttle FILES=rtl/files.f > $(FECO_DIR)/cases/fence_throttle_released.log 2>&1; \
	 $(call expect_failure,feco-directed-cases,$(FECO_DIR)/cases/fence_throttle_released.log,^fence_throttle: FAIL fn_throttle high in cycle [0-9]+ with [0-9]+ transactions in flight)
	@$(MAKE) --no-print-directory drain-progress FILES=rtl/files.f > $(FECO_DIR)/cases/drain_progress_released.log 2>&1; \
	 $(call expect_failure,feco-directed-cases,$(FECO_DIR)/cases/drain_progress_released.log,^drain-progress: depth 32 full_rate seed 1: FAIL. WAIT_COMMIT not read within 20000 cycles)
	@python3 tests/cases/lagging_peak.py $(FECO_SRC)/files.f $(FECO_DIR)/cases/lagging_peak
	@$(MAKE) --no-print-directory drain-progress FILES=$(FECO_DIR)/cases/lagging_peak/files.f > $(FECO_DIR)/cases/drain_progress_lagging_peak.log 2>&1; \
	 $(call expect_failure,feco-directed-cases,$(FECO_DIR)/cases/drain_progress_lagging_peak.log,^drain-progress: depth 32 kept_peak seed [0-9]+: FAIL. [0-9]+ of [0-9]+ KEPT reads break peak >= count)
	@python3 tests/cases/late_open_clear.py $(FECO_SRC)/files.f $(FECO_DIR)/cases/late_open_clear
	@$(MAKE) --no-print-directory drain-progress FILES=$(FECO_DIR)/cases/late_open_clear/files.f > $(FECO_DIR)/cases/drain_progress_late_open_clear.log 2>&1; \
	 $(call expect_failure,feco-directed-cases,$(FECO_DIR)/cases/drain_progress_late_open_clear.log,^drain-progress: depth 32 kept_open 1.0 ns seed [0-9]+: FAIL. [0-9]+ of [0-9]+ KEPT reads at an inbound opening not cleared)

# Layout of the revision
# The stages of each round run on a copy of the routed database that the
# round starts from (their rules are with the router's in tools/). The
# outline, pins and macros are held to the signed-off layout, and the new
# scan flops to the chain checks.
.PHONY: feco feco-base feco-checks feco-pictures feco-equivalence

feco: feco-final $(FECO_DIR)/final.gds feco-pictures feco-changes feco-spef feco-checks

# The first round is a make of its own, with its patches, its cut and the
# routed ECO database. Its stages rerun only when the content of their
# inputs changes, so the second round's copy of its result is judged the
# same way.
ifneq ($(FECO_DIR),$(FECO_BASE_DIR))
feco-base:
	@echo "feco-base: first round in $(FECO_BASE_DIR) with $(FECO_BASE_PATCHES)"
	@$(MAKE) --no-print-directory FECO_DIR=$(FECO_BASE_DIR) FECO_PATCHES="$(FECO_BASE_PATCHES)" \
	   FECO_ROUTED=$(ECO_DIR)/final.odb FECO_CUTS=$(FECO_BASE_CUTS) FECO_PREFIX=feco FECO_NETLIST_SDC=constraints/func.sdc \
	   FECO_NETLIST_SHIFT_SDC=constraints/shift.sdc FECO_ROUND_SCOPE=design feco-final feco-changes
	@echo "feco-base: PASS"

$(FECO_BASE_DIR)/final.odb $(FECO_BASE_DIR)/final.v: feco-base ;
endif

$(FECO_DIR)/final.gds: $(FECO_DIR)/13_finish.stamp scripts/stream_gds.py
	$(call stream_gds,$(FECO_DIR)/final.def,$@)

feco-pictures: $(FECO_DIR)/routed.png $(FECO_DIR)/feco_area.png

$(FECO_DIR)/routed.png: $(FECO_DIR)/13_finish.stamp flow/picture.tcl
	$(call draw_picture,$(FECO_DIR)/final.def,$@,$(FECO_DIR)/routed_picture.log)

$(FECO_DIR)/feco_area.png: $(FECO_DIR)/13_finish.stamp flow/feco_picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FECO_DIR)/final.def PICTURE_FILE=$@ PNR_DIR=$(FECO_DIR) \
	   PICTURE_CELLS="$(FECO_BASE_DIR)/1_feco_netlist.cells $(FECO_DIR)/1_feco_netlist.cells" \
	   openroad -exit -no_splash flow/feco_picture.tcl > $(FECO_DIR)/feco_area_picture.log 2>&1 \
	   && test -s $@ || { echo "picture: FAIL, see $(FECO_DIR)/feco_area_picture.log"; exit 1; }
	@echo "picture: PASS"

feco-checks: $(FECO_DIR)/13_finish.stamp
	@mkdir -p $(FECO_CHECKS)
	@$(CHECK_MACROS) --layout $(FECO_DIR)/final.def
	@python3 scripts/check_pins.py --reference $(PNR_DIR)/final.def --layout $(FECO_DIR)/final.def
	@python3 scripts/check_banned.py --banned $(FECO_PLATFORM)/banned_cells.txt --netlist $(FECO_DIR)/final.v
	@$(PNR_CHECK) CHECK_DEF=$(FECO_DIR)/final.def CHECK_SCAN=stitched bash -o pipefail -c \
	   'openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 \
	   | tee $(FECO_CHECKS)/check_floorplan.log | grep -E "^(FAIL|[0-9]+ passed)"'
	@echo "feco-checks: PASS"

# Equivalence of the final netlist with the patched RTL, without the
# fillers and taps, which carry no logic
feco-equivalence: $(FECO_DIR)/13_finish.stamp
	@mkdir -p $(FECO_DIR)/netlist
	@python3 scripts/strip_physical.py $(FECO_DIR)/final.v $(FECO_DIR)/netlist/final_logic.v
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(FECO_DIR)/netlist/final_logic.v \
	   EQ_DIR=$(FECO_DIR)/equivalence SYNTH_FILES=$(FECO_SRC)/files.f SYNTH_DIR=$(FECO_SYNTH) \
	   PLATFORM_DIR=$(FECO_PLATFORM)

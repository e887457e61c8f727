# Functional ECO chitose_sdh-feco: patched sources

# The released rtl/, tb/, tests/ and model/ stay as they are. Every change
# of the revision is a patch in eco/, applied to a copy in build/feco/src.
FECO_DIR      = build/feco
FECO_SRC      = $(FECO_DIR)/src
FECO_PATCHES  = $(sort $(wildcard eco/*.patch))
FECO_SRC_HASH := $(shell cat eco/feco.mk $(FECO_PATCHES) $$(git ls-files rtl tb tests model macros 2>/dev/null) 2>/dev/null \
                   | sha256sum | cut -c1-16)
FECO_SRC_STAMP = $(FECO_SRC)/patched.$(FECO_SRC_HASH)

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

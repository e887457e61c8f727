# Chitose-SDH build

TOP    ?= chitose_sdh
BUILD  ?= build
CONFIG ?= signoff/$(TOP).toml
JOBS   ?= 4

export TOP BUILD

.PHONY: all model bench lock-check ci signoff eco-excerpt clean

all: place

# Tool-specific stages: synthesis, equivalence, layout
include $(sort $(wildcard tools/*.mk))

# Protocol models, outside CI
# The five checks run side by side, three threads each, to stay within five
# minutes.
model:
	$(MAKE) -C model -j 5 all

# Testbench runs, built and judged by the sign-off command
bench:
	signoff run $(CONFIG) --only design,bench

# Landing checks
ci:
	.ci/checks

# Full rebuild to GDS and sign-off, outside CI
# The signed-off layout and the kit update ECO are each judged whole, one
# run after the other, at the release bars. A release run compares its
# figures with runs/signoff.csv and cannot write them, so the record is
# renewed by a run of its own (signoff run CONFIG --record).
ECO_CONFIG ?= signoff/$(TOP)_eco.toml

signoff: final handoff check-views-cases check-floorplan check-scan check-scan-final check-scan-cases xcheck xcheck-final \
         scan-flush slvt-share layout-summary eco eco-handoff eco-checks check-banned-cases
	signoff run $(CONFIG) --release
	signoff run $(ECO_CONFIG) --release

# Excerpt of the ECO's changed instances for the run records
ECO_COMMIT ?= $(shell git rev-parse --short HEAD)

eco-excerpt: eco-changes scripts/eco_changes_excerpt.py
	python3 scripts/eco_changes_excerpt.py $(BUILD)/eco/reports/eco_changes.csv --commit $(ECO_COMMIT) \
	  > runs/eco_changes_excerpt.rst

clean:
	rm -rf $(BUILD)/*

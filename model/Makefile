# Protocol models

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 3
TIME_LIMIT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck
CFLAGS = -O2 -mcx16

export BUILD RUMUR RUMUR_FLAGS CC CFLAGS TIME_LIMIT

# name, model, constants of this size (none: as written)
SIZES = \
	messages:messages: \
	pipeline:pipeline: \
	pipeline_rows:pipeline:ALLOCATIONS=2,FIRST_LOW=0,ROW0_LOW=0,ROW0_HIGH=2,ROW1_LOW=1,ROW1_HIGH=1 \
	pipeline_rows_marked:pipeline:ALLOCATIONS=2,FIRST_LOW=0,ROW0_LOW=3,ROW0_HIGH=4,ROW1_LOW=1,ROW1_HIGH=1 \
	pipeline_lookups:pipeline:LOOKUPS=3,ALLOCATIONS=4,BEATS=0,PORT_LINES=2,FIRST_LOW=0,FIRST_HIGH=0,ROW0_LOW=0,ROW0_HIGH=2

# name, model, constants that undo one rule (and the size it needs)
VARIANTS = \
	own_requests:messages:START_AFTER_OWN_REQUESTS=false \
	lost_fences:messages:START_AFTER_LOST_FENCES=false \
	late_back_invalidate:messages:CLOSE_WAITS_FOR_BI=false \
	reset_during_wake:messages:RESET_DURING_WAKE=true \
	no_claim:pipeline:KEPT_CLAIM=false \
	stage_row_list:pipeline:STAGE_ROW_LIST=false \
	stage_write_queue:pipeline:STAGE_WRITE_QUEUE=false,LOOKUPS=2 \
	no_set_behind:pipeline:SET_BEHIND=false,FIRST_LOW=0,FIRST_HIGH=0 \
	literal_order:pipeline:LITERAL_ORDER=true

NAMES = $(foreach size,$(SIZES),$(firstword $(subst :, ,$(size))))

.PHONY: all variants clean check-tools $(NAMES)

all: $(NAMES)
	@echo "models: all passed"

check-tools:
	@command -v $(RUMUR) >/dev/null || { echo "models: $(RUMUR) not found (apt-get install -y rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "models: $(CC) not found"; exit 1; }
	@mkdir -p $(BUILD)

$(NAMES): %: check-tools
	@size="$(filter $@:%,$(SIZES))"; rest=$${size#*:}; \
	./check.sh pass $${rest%%:*} $@ $${rest#*:}

# Each variant undoes one rule of the models and must fail.
variants: check-tools
	@for v in $(VARIANTS); do \
		name=$${v%%:*}; rest=$${v#*:}; \
		./check.sh fail $${rest%%:*} $${rest%%:*}_$$name $${rest#*:} || exit 1; \
	done
	@echo "models: every variant fails as expected"

clean:
	rm -rf $(BUILD)

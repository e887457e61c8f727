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

# Functional ECO chitose_sdh-feco: protocol models

# The patched models run from build/feco/src/model and write their checkers
# and logs to build/feco/model, apart from the released ones in build/model.
FECO_MODEL = $(CURDIR)/$(FECO_DIR)/model

.PHONY: feco-model feco-model-variants

# Every size of the patched models side by side, three threads each
feco-model: feco-src
	@$(MAKE) --no-print-directory -C $(FECO_SRC)/model -j 6 all BUILD=$(FECO_MODEL)

# Every variant of the patched models must find its counterexample
feco-model-variants: feco-src
	@$(MAKE) --no-print-directory -C $(FECO_SRC)/model -j 5 variants BUILD=$(FECO_MODEL)

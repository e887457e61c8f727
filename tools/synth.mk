# Synthesis and equivalence

SYNTH_DIR   ?= $(BUILD)/synth
SYNTH_FILES ?= rtl/files.f
SYNTH_SDC   ?= constraints/func.sdc
FENCE_DEPTH ?=
SYNTH_DEFINES ?=
SYNTH_KIT ?=
SYNTH_KIT_SOURCE ?=

SYNTH_RTL    := $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(SYNTH_FILES))
SYNTH_PARAMS := $(if $(FENCE_DEPTH),FENCE_DEPTH=$(FENCE_DEPTH))
SYNTH_ARGS   := $(SYNTH_PARAMS) $(addprefix -D,$(SYNTH_DEFINES))
SYNTH_NET    := $(SYNTH_DIR)/$(TOP).v

# Name the stamp by the content of every input, so that synthesis reruns on a
# real change and never on a touched file.
SYNTH_HASH := $(shell { gatesyn --version; echo $(TOP) $(SYNTH_ARGS) $(SYNTH_SDC) $(PLATFORM_DIR); \
                cat $(SYNTH_FILES) $(SYNTH_RTL) tools/synth.tcl $(SYNTH_SDC) constraints/*.sdc /opt/signoff/sdc.tcl \
                  $(SYNTH_KIT_SOURCE); } 2>&1 \
                | sha256sum | cut -c1-16)
SYNTH_STAMP := $(SYNTH_DIR)/inputs.$(SYNTH_HASH)

.PHONY: synth equivalence

synth: $(SYNTH_NET)

$(SYNTH_STAMP):
	@mkdir -p $(SYNTH_DIR)
	@rm -f $(SYNTH_DIR)/inputs.*
	@touch $@

# An SDC line that synthesis can't apply is only a warning there, so the log
# is searched for it and the build fails.
$(SYNTH_NET): $(SYNTH_STAMP) $(SYNTH_KIT)
	@echo "synth: $(TOP) $(SYNTH_ARGS) into $(SYNTH_DIR)"
	@rm -f $@
	@( gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	     $(TOP) $(SYNTH_FILES) $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_ARGS) 2>&1; \
	   echo $$? > $(SYNTH_DIR)/synth.rc ) | tee $(SYNTH_DIR)/synth.log
	@test "$$(cat $(SYNTH_DIR)/synth.rc)" = 0 || { echo "synth: FAIL, see $(SYNTH_DIR)/synth.log"; rm -f $@; exit 1; }
	@! grep -n 'SDC-002' $(SYNTH_DIR)/synth.log || { echo "synth: FAIL, constraints not applied"; rm -f $@; exit 1; }
	@echo "synth: PASS $@"

# Cells by unit, from a scratch synthesis that keeps the unit borders; the
# flow's netlist is flat.
UNITS_DIR ?= $(BUILD)/synth_units
UNITS     ?= sdh_fence sdh_lookup sdh_bank sdh_xbar sdh_migrate_in sdh_migrate_out sdh_control sdh_cdc sdh_ahb_regs

.PHONY: synth-units

synth-units: SHELL := /bin/bash
synth-units: $(SYNTH_KIT)
	@echo "synth-units: $(TOP) $(SYNTH_ARGS) with unit borders into $(UNITS_DIR)"
	@mkdir -p $(UNITS_DIR)
	@SYNTH_UNITS="$(UNITS)" gatesyn tools/synth.tcl $(TOP) $(SYNTH_FILES) $(UNITS_DIR) $(SYNTH_SDC) $(SYNTH_ARGS) \
	   > $(UNITS_DIR)/synth.log 2>&1 || { echo "synth-units: FAIL, see $(UNITS_DIR)/synth.log"; exit 1; }
	@test -s $(UNITS_DIR)/units.rpt || { echo "synth-units: FAIL, no $(UNITS_DIR)/units.rpt"; exit 1; }
	@python3 scripts/unit_counts.py $(UNITS_DIR)/units.rpt | tee $(UNITS_DIR)/units.txt; \
	 test $${PIPESTATUS[0]} -eq 0 || { echo "synth-units: FAIL, $(UNITS_DIR)/units.rpt cannot be summed"; exit 1; }
	@echo "synth-units: PASS, counts in $(UNITS_DIR)/units.txt"

# equivalence of a netlist with the RTL
EQ_NETLIST ?= $(SYNTH_NET)
EQ_DIR     ?= $(BUILD)/equivalence
EQ_WALL_S  ?= 5400
EQ_LIB_DIR  = $(abspath $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7))/lib/NLDM
EQ_LIBS     = $(foreach vt,RVT LVT SLVT,$(foreach kind,INVBUF SIMPLE AO OA SEQ, \
                $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_2*.lib*))) \
              $(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeregfile_64x64.lib

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs in in/. Scan outputs are
# rewired by the layout and are taken off both designs.
# The RTL's x are never free: a reference with an x, undriven or case
# finding fails the proof before it starts.
equivalence: $(EQ_NETLIST)
	@echo "equivalence: $(EQ_NETLIST) against the RTL in $(EQ_DIR)"
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -G ,$(SYNTH_PARAMS)) $(addprefix -D ,$(SYNTH_DEFINES)) \
	  --threads 4 --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL)
	python3 tools/eqcheck_ports.py $(TOP) scan_out $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	@if [ "$(abspath $(EQ_NETLIST))" = "$(abspath $(SYNTH_NET))" ] && [ -d $(SYNTH_DIR)/stages ]; then \
	   cp -rl $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages; hints="'in/stages'"; else hints=""; fi; \
	 if grep -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; then \
	   echo "equivalence: FAIL, the RTL leaves the values above open"; exit 1; fi; \
	 sed -e "s|@TOP@|$(TOP)|g" -e "s|@WALL@|$(EQ_WALL_S)|" -e "s|@HINTS@|$$hints|" -e "s|@GOLDEN_X@|free|" \
	     -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|" -e "s|,\]|]|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	@cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml; rc=$$?; \
	 if [ $$rc = 0 ]; then echo "equivalence: PASS"; else echo "equivalence: FAIL (exit $$rc)"; exit 1; fi

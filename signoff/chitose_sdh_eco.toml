# Chitose-SDH after the kit update ECO
#
# The layout is the ECO database, judged on the updated platform that
# scripts/kit_update.py writes: its Liberty marks the banned cells
# dont_use, and its extraction rules carry the raised wire capacitance.
include = ["signoff/chitose_sdh.limits.toml", "signoff/power_sources.toml", "signoff/chitose_sdh_common.toml",
           "signoff/chitose_sdh_modes.toml"]
name = "chitose_sdh-eco"
design = "design.json"

[files]
synth = "build/synth/chitose_sdh.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# outline, ports and pins as signed off; cells and wires may change
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update is closed by an ECO on the signed-off layout, with its outline, pins and macros fixed"

[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit_update/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz"]
rcx = "build/kit_update/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit_update/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz"]
rcx = "build/kit_update/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit_update/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz"]
rcx = "build/kit_update/asap7/rcx_patterns.rules"

# the ECO's own targets
# Only banned cells are removed: the 1,400 four-input AOI and OAI cells of
# the signed-off layout (its 66 SLVT flops and clock gates are swapped in
# place). The signed-off placement stays: at most 1% of its 55,739 placed
# cells may move.
[[goal]]
figure = "cells_removed"
max = 1400

[[goal]]
figure = "cells_moved"
max = 557

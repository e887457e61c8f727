# Chitose-SDH derivative at FENCE_DEPTH 48
#
# The same RTL with the table depth set by its design description, built
# on the updated platform that scripts/kit_update.py writes, in an outline
# of its own.
include = ["signoff/chitose_sdh_d48.limits.toml", "signoff/power_sources_d48.toml", "signoff/chitose_sdh_common.toml",
           "signoff/chitose_sdh_modes.toml"]
name = "chitose_sdh-d48"
design = "designs/chitose_sdh_d48.json"

[files]
synth = "build/d48/synth/chitose_sdh.v"
def = "build/d48/pnr/final.def"
gds = "build/d48/pnr/final.gds"

[[corner]]
name = "SS"
role = "slow"
lib = ["build/d48/kit_update/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
       "build/d48/kit_update/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
       "build/d48/kit_update/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
       "build/d48/kit_update/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
       "build/d48/kit_update/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz"]
rcx = "build/d48/kit_update/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/d48/kit_update/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
       "build/d48/kit_update/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
       "build/d48/kit_update/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
       "build/d48/kit_update/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
       "build/d48/kit_update/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz"]
rcx = "build/d48/kit_update/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/d48/kit_update/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
       "build/d48/kit_update/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
       "build/d48/kit_update/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
       "build/d48/kit_update/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
       "build/d48/kit_update/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz"]
rcx = "build/d48/kit_update/asap7/rcx_patterns.rules"

# the IR feed points follow this outline's bumps
[[rebuilt]]
committed = "signoff/power_sources_d48.toml"
built = "build/d48/pnr/power_sources.toml"

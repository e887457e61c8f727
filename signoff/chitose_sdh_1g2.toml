# Chitose-SDH 1.2 GHz speed grade
#
# The released RTL and bench with clk at 833 ps, built on the updated
# platform that scripts/kit_update.py writes, in an outline of its own.
include = ["signoff/chitose_sdh_1g2.limits.toml", "signoff/power_sources_1g2.toml", "signoff/chitose_sdh_common.toml"]
name = "chitose_sdh-1g2"
design = "designs/chitose_sdh_1g2.json"

# The functional mode sets clk at 833 ps and takes the released SDC's shares
# of the period; scan shift is the released block's.
[[mode]]
name = "func"
sdc = ["constraints/1g2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/1g2/synth/chitose_sdh.v"
def = "build/1g2/pnr/final.def"
gds = "build/1g2/pnr/final.gds"

[[corner]]
name = "SS"
role = "slow"
lib = ["build/1g2/kit_update/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
       "build/1g2/kit_update/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
       "build/1g2/kit_update/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
       "build/1g2/kit_update/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
       "build/1g2/kit_update/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz"]
rcx = "build/1g2/kit_update/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/1g2/kit_update/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
       "build/1g2/kit_update/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
       "build/1g2/kit_update/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
       "build/1g2/kit_update/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
       "build/1g2/kit_update/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz"]
rcx = "build/1g2/kit_update/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/1g2/kit_update/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
       "build/1g2/kit_update/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
       "build/1g2/kit_update/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
       "build/1g2/kit_update/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
       "build/1g2/kit_update/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz"]
rcx = "build/1g2/kit_update/asap7/rcx_patterns.rules"

# the IR feed points follow this outline's bumps
[[rebuilt]]
committed = "signoff/power_sources_1g2.toml"
built = "build/1g2/pnr/power_sources.toml"

include = ["signoff/chitose_sdh.limits.toml", "signoff/power_sources.toml", "signoff/chitose_sdh_common.toml",
           "signoff/chitose_sdh_modes.toml"]
design = "design.json"

[files]
synth = "build/synth/chitose_sdh.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Gorinchem-FLC sign-off

# The feed points are generated from the power grid (make power_sources).
include = ["signoff/flc.limits.toml", "signoff/flc.sources.toml", "signoff/flc.common.toml"]
design = "design.json"

# About 50,000 cells and ten macros, flat
patience = 3

[files]
synth = "build/flc/1_synth.v"
odb = "build/flc/final.odb"
gds = "build/flc/final.gds"

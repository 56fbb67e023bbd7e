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

# Spare cells
# structure, equiv and rtl take the spare_* cells without an entry. Their
# outputs have no net, so no check finds a constant output, an unread input
# or a register to compare in them, and an [[allow]] that named them would
# match no finding and fail.

# Supply feed points, as the power grid of this build gives them
[[rebuilt]]
committed = "signoff/flc.sources.toml"
built = "build/flc/flc.sources.toml"

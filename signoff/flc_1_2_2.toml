# Gorinchem-FLC release 1.2.2 sign-off

# The 1.2 limits, feed points and settings, unchanged
include = ["signoff/flc.limits.toml", "signoff/flc.sources.toml", "signoff/flc.common.toml"]
name = "flc_1_2_2"
design = "eco/design.json"

# About 50,000 cells and ten macros, flat
patience = 3

# The current line's own run, from the patched copy of the sources
[files]
synth = "build/flc_1_2_2/1_synth.v"
odb = "build/flc_1_2_2/final.odb"
gds = "build/flc_1_2_2/final.gds"

# Spare cells
# structure, equiv and rtl take the spare_* cells without an entry. Their
# outputs have no net, so no check finds a constant output, an unread input
# or a register to compare in them, and an [[allow]] that named them would
# match no finding and fail.

# Supply feed points, as the power grid of this build gives them
[[rebuilt]]
committed = "signoff/flc.sources.toml"
built = "build/flc_1_2_2/flc.sources.toml"

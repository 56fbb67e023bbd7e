# Gorinchem-FLC release 1.2.1 sign-off

# It runs at commit 900d11e, where the Makefile includes the ECO. From release
# 1.2.2 the patches in eco/ carry the mend that the 1.2.1 patch table lacks.

# The 1.2 limits, feed points and settings, unchanged
include = ["signoff/flc.limits.toml", "signoff/flc.sources.toml", "signoff/flc.common.toml"]
name = "flc_metal"
design = "eco/design.json"

# About 50,000 cells and ten macros, flat
patience = 3

# The stage under judgement (final, or 11_patch before routing) and the
# ECO's build folder
[vars]
stage = "final"
eco = "build/flc_metal"

# The 1.2 synthesis with the changed registers' cones from the patched RTL's
# synthesis (eco/golden.py), so that equiv proves every other register
# against the mapping that 1.2 signed off, while rtl proves the ECO netlist
# against the patched RTL
[files]
synth = "$eco/1_golden.v"
odb = "$eco/$stage.odb"
gds = "$eco/final.gds"

# Against the 1.2 final database
# A metal-only change: every cell, fill included, keeps its master and place,
# the clock tree, pins and outline stay, and the layers above the patch's
# top routing layer (M5) keep every shape.
[frozen]
start = "build/flc/final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.2.1 is a metal-only ECO on the 1.2 layout: base layers, clock tree, pins, outline and the upper metal stay, and only the spare cells' connections and the patched nets' wiring change"

# Size of the ECO
# The patch table changes the pins of 46 nets: 20 new nets on the outputs of
# the 20 spares used, 20 nets of the 1.2 netlist that gain or lose a pin,
# and the tie nets of the 6 groups used, which lose loads. Every other net is
# held as special wires while these route, so none may be rerouted beyond
# them, and no cell may be added, removed, moved or resized.
[[goal]]
figure = "nets_rerouted"
max = 46

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Supply feed points, as the power grid of this build gives them
[[rebuilt]]
committed = "signoff/flc.sources.toml"
built = "build/flc/flc.sources.toml"

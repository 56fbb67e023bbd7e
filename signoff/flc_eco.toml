# Gorinchem-FLC release 1.1 sign-off

# The 1.0 limits, feed points and settings, unchanged
include = ["signoff/flc.limits.toml", "signoff/flc.sources.toml", "signoff/flc.common.toml"]
name = "flc_eco"
design = "eco/design.json"

# About 50,000 cells and ten macros, flat
patience = 3

# The 1.0 synthesis with the changed registers' cones from the patched RTL's
# synthesis (eco/golden.py), so that equiv proves every other register
# against the mapping that 1.0 signed off, while rtl proves the ECO netlist
# against the patched RTL
[files]
synth = "build/flc_eco/1_golden.v"
odb = "build/flc_eco/final.odb"
gds = "build/flc_eco/final.gds"

# Against the 1.0 final database
# Only the counters and the two ID bits that the release changes may have
# new logic. Every other register's logic is the 1.0 netlist's, up to the
# repair's buffers.
[frozen]
start = "build/flc/final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "logic"]
except = ["u_regs.g_counter*", "u_regs.local_data_q[0]", "u_regs.local_data_q[1]"]
reason = "release 1.1 is an ECO on the signed-off 1.0 layout: its cells, clock tree, pins and outline stay, and only the counters and ID change"

# Size of the ECO
# The patch adds 470 cells: 13 counters of 32 bits and two ID bits, one
# gate at each changed register, and 52 for the read decode. Functional
# repair works at 256 ps, the 1.0 stages' fifth of margin under the 320 ps
# limit, on the patch's nets alone. On the patched database 14 of them are
# over 256 ps (the 13 read-select nets at 311 to 389 ps and the reset net
# that gained a load at 275 ps). A net at up to twice the target needs at
# most two branches and a buffer for the wire ahead of them, so repair may
# add three buffers on each, and three hold buffers at each of 8 shift
# endpoints under the margin: 470 + 42 + 24 = 536.
[[goal]]
figure = "cells_added"
max = 536

# The patch rewires 917 nets (the 470 new ones, the 418 D nets that lost
# their register and the 29 register outputs that gained a load), and
# repair at most two more for each of its 66 cells. The router may move
# about a tenth as many neighbours: 1.1 x (917 + 132) = 1,154.
[[goal]]
figure = "nets_rerouted"
max = 1154

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

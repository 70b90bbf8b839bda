# kemnay-sbd, revision B1: the metal-only ECO on B0's routed database.
# B1's RTL and bench are the patched copy that make b1-sources writes, and
# its synthesis (make b1-synth) is the reference for equivalence. The SDCs
# take B0's hold uncertainty and data slew through their mode variables.
include = ["signoff/sbd_b1.limits.toml", "signoff/sbd_common.toml", "signoff/sbd_power.toml"]
design = "eco/b1_design.json"

[files]
synth = "build/flow/results/asap7/sbd/b1_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/sbd/b1/6_final.odb"
gds = "build/flow/results/asap7/sbd/b1/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
vars = { HOLD_UNCERTAINTY = "10", MAX_DATA_TRANSITION = "100" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
vars = { HOLD_UNCERTAINTY = "10", MAX_DATA_TRANSITION = "100" }

# Frozen check against B0 and B1's own goals

# B1 changes only metal on B0's database: the same cells in the same places,
# fill included, the same clock tree, pins and outline. The logic is left
# out because the function changes, and equiv and rtl hold it. The patch
# may use M1 to M6 and the vias between them, the layers that flow/b1.mk
# gives it (B1_LAYERS) from the plan of its mapping, because one reset net
# that the patch takes over already runs on M6. Every other layer is held
# here, and the two lists change together.
[frozen]
start = "build/flow/results/asap7/sbd/b0/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# B1 is made from spares alone.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# kemnay-sbd, revision B0: the ECO of make b0 on A0's signed-off database.
# The SDCs take B0's hold uncertainty and data slew through their mode
# variables. B0 has A0's RTL, so it is compared with A0's synthesis.
include = ["signoff/sbd_b0.limits.toml", "signoff/sbd_common.toml", "signoff/sbd_power.toml"]
design = "design.json"

# A0's results, the folder of the database that signoff/sbd.toml reads.
# make signoff-b0 sets it from there.
[vars]
a0 = "build/flow/results/asap7/sbd/base"

[files]
synth = "build/flow/results/asap7/sbd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sbd/b0/6_final.odb"
gds = "build/flow/results/asap7/sbd/b0/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
vars = { HOLD_UNCERTAINTY = "10", MAX_DATA_TRANSITION = "100" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
vars = { HOLD_UNCERTAINTY = "10", MAX_DATA_TRANSITION = "100" }

# The clock tree, the pins, the outline and every placed cell stay as A0
# left them, and the logic changes only by added buffers. B0's repairs add
# buffers and resize or remove no cell of A0 (2 hold buffers in release
# 1.1), so placement is kept as well. Should a later B0 need a resize, the
# legaliser would move the resized cell, and placement would have to come
# out of this list with that reason.
[frozen]
start = "$a0/6_final.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline", "placement"]

# At most 3% of A0's instances added or resized. Removed cells count too,
# as in the ECO stage's own count. A0's cells are B0's placed cells less
# those added plus those removed, with fill, taps and macros left out.
[[goal]]
figure = "b0_changed_pct"
value = "100 * (cells_added + cells_resized + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 3.0

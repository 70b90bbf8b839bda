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

# kemnay-sbd, revision B0
# The SDCs take B0's hold uncertainty and data slew through their mode
# variables. Until the B0 ECO database exists, the files are A0's routed
# database, so that a run shows what B0 must still change.
include = ["signoff/sbd_b0.limits.toml", "signoff/sbd_common.toml", "signoff/sbd_power.toml"]

[files]
synth = "build/flow/results/asap7/sbd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sbd/base/6_final.odb"
gds = "build/flow/results/asap7/sbd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
vars = { HOLD_UNCERTAINTY = "10", MAX_DATA_TRANSITION = "100" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
vars = { HOLD_UNCERTAINTY = "10", MAX_DATA_TRANSITION = "100" }

# The clock tree, the pins and the outline stay as A0 left them, and only
# sizes and buffers may change in the logic.
[frozen]
start = "build/flow/results/asap7/sbd/base/6_final.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]

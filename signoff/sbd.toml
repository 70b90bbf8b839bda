# kemnay-sbd, revision A0: the routed database after its ECO stage (make eco)
include = ["signoff/sbd.limits.toml", "signoff/sbd_common.toml", "signoff/sbd_power.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/sbd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sbd/eco/6_final.odb"
gds = "build/flow/results/asap7/sbd/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# The ECO stage repairs on the routed database with the clock tree, the
# pins and the outline as the base flow left them, and changes the logic
# only by sizes and buffers. placement is not kept, because the legaliser
# moves resized cells.
[frozen]
start = "build/flow/results/asap7/sbd/base/5_route.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]

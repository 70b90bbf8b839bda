# kemnay-sbd, revision A0: the routed database after its ECO stage (make eco)
include = ["signoff/sbd.limits.toml", "signoff/sbd_common.toml", "signoff/sbd_power.toml"]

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

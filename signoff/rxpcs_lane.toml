include = "signoff/rxpcs_lane.limits.toml"
design = "designs/rxpcs_lane.json"

[files]
synth = "build/rxpcs_lane/synth.v"
odb = "build/rxpcs_lane/final.odb"
gds = "build/rxpcs_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxpcs_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxpcs_lane.shift.sdc"]

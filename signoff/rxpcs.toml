include = "signoff/rxpcs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rxpcs/synth.v"
odb = "build/rxpcs/final.odb"
gds = "build/rxpcs/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.v"]

[[macro]]
name = "rxpcs_lane"
lef = "build/rxpcs_lane/views/rxpcs_lane.lef"
gds = "build/rxpcs_lane/final.gds"
lib = { slow = "build/rxpcs_lane/views/rxpcs_lane_slow.lib", fast = "build/rxpcs_lane/views/rxpcs_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rxpcs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxpcs.shift.sdc"]

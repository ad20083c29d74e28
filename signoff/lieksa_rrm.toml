include = "signoff/lieksa_rrm.limits.toml"
design = "design.json"

[files]
synth = "build/lieksa_rrm/synth/lieksa_rrm.v"
odb = "build/lieksa_rrm/final/lieksa_rrm.odb"
gds = "build/lieksa_rrm/final/lieksa_rrm.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_32x46"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

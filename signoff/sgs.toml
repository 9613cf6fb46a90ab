include = "signoff/sgs.limits.toml"
design = "design.json"

[files]
synth = "build/sgs/synth.v"
odb = "build/sgs/final.odb"
gds = "build/sgs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgs_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

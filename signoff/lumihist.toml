# Sign-off of the lumihist base database (core_clk at 10 ns), laid out from
# the copy with every patch
include = [
    "signoff/lumihist.limits.toml",
    "signoff/lumihist.power.toml",
    "signoff/lumihist.common.toml",
]
design = "build/lumihist_repair/design.json"

[vars]
database = "build/lumihist/final.odb"

[files]
synth = "build/lumihist/synth.v"
odb = "$database"
gds = "build/lumihist/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lumihist_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lumihist_shift.sdc"]

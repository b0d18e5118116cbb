# Sign-off of lumihist_compact at 100 MHz: the patched function on a
# rectangle, a base database of its own (core_clk at 10 ns)
include = [
    "signoff/lumihist.limits.toml",
    "signoff/lumihist_compact.limits.toml",
    "signoff/lumihist_compact.power.toml",
    "signoff/lumihist.common.toml",
]
# The copy with every patch and its bench, at the base's 10 ns
design = "build/lumihist_repair/design.json"
name = "lumihist_compact"

[vars]
database = "build/lumihist_compact/final.odb"

[files]
synth = "build/lumihist_compact/synth.v"
odb = "$database"
gds = "build/lumihist_compact/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lumihist_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lumihist_shift.sdc"]

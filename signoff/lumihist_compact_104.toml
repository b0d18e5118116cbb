# Sign-off of lumihist_compact at 104 MHz: the compact layout as it stands,
# with its own design file and views at 9.615 ns
include = [
    "signoff/lumihist.limits.toml",
    "signoff/lumihist_compact.limits.toml",
    "signoff/lumihist_compact.power.toml",
    "signoff/lumihist.common.toml",
]
# The copy's design file with core_clk at 9.615 ns, so that every bench
# run and the throughput figures are made at this period
design = "$folder/design.json"
name = "lumihist_compact_104"

[vars]
folder = "build/lumihist_compact_104"

[files]
synth = "build/lumihist_compact/synth.v"
odb = "$folder/final.odb"
gds = "$folder/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lumihist_func.sdc"]
vars = { CORE_PERIOD = "9.615" }

[[mode]]
name = "shift"
sdc = ["constraints/lumihist_shift.sdc"]

[power]
workload = "test=workload,seed=1 +period_ns=9.615"

[[goal]]
figure = "period_ns"
max = 9.615

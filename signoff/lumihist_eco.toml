# Sign-off of the lumihist 104 MHz database, made by the timing round on the
# spare database (core_clk at 9.615 ns)
include = [
    "signoff/lumihist.limits.toml",
    "signoff/lumihist.power.toml",
    "signoff/lumihist.common.toml",
]
design = "build/lumihist_repair/design.json"
name = "lumihist_eco"

[vars]
database = "build/lumihist_eco/final.odb"

[files]
synth = "build/lumihist/synth.v"
odb = "$database"
gds = "build/lumihist_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lumihist_func.sdc"]
vars = { CORE_PERIOD = "9.615" }

[[mode]]
name = "shift"
sdc = ["constraints/lumihist_shift.sdc"]

# The power workload runs core_clk at the ECO's period. The bench takes the
# first +period_ns that it is given, so this one wins over the 10 ns that the
# design file gives every run.
[power]
workload = "test=workload,seed=1 +period_ns=9.615"

# Both shipped databases share the spare database's base layers, so that a
# later metal revision serves both. The round may use spare cells and wires
# and nothing else.
[frozen]
start = "build/lumihist_spare/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "period_ns"
max = 9.615

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

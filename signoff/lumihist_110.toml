# Sign-off of the lumihist 110 MHz database (core_clk at 9.091 ns). Its
# layout is the spare database as it stands, which sign-off times at the
# grade's period with the bars met.
include = [
    "signoff/lumihist.limits.toml",
    "signoff/lumihist.power.toml",
    "signoff/lumihist.common.toml",
]
# The grade's own design file is the patched copy's with core_clk at 9.091 ns
design = "$grade/design.json"
name = "lumihist_110"

[vars]
grade = "build/lumihist_110"

# The base's netlist is the one that equiv holds the layout to
[files]
synth = "build/lumihist/synth.v"
odb = "$grade/final.odb"
gds = "$grade/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lumihist_func.sdc"]
vars = { CORE_PERIOD = "9.091" }

[[mode]]
name = "shift"
sdc = ["constraints/lumihist_shift.sdc"]

# The grade's design file gives core_clk 9.091 ns, so every bench run is
# made at the grade's period. The power workload names it as well.
[power]
workload = "test=workload,seed=1 +period_ns=9.091"

# The spare database as it stands, so that all three shipped databases
# share one set of base layers
[frozen]
start = "build/lumihist_spare/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "period_ns"
max = 9.091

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

# Sign-off of the lumihist 104 MHz database of release 1.2, made by timing ECO
# rounds on the functional round's database (core_clk at 9.615 ns)
include = [
    "signoff/lumihist.limits.toml",
    "signoff/lumihist.power.toml",
    "signoff/lumihist.common.toml",
]
design = "build/lumihist_mask/design.json"
name = "lumihist_eco"

[vars]
database = "build/lumihist_eco/final.odb"

[files]
synth = "build/lumihist_mask/synth.v"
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

# The ECO may resize, buffer, add or move standard cells and nothing else.
# The clock tree and the place of every base cell are kept too, since no
# round touches the tree or moves a cell that keeps its master. Not kept:
# netlist, because rounds add buffers and change cell masters, and
# base_layers, because the nets of those cells are routed again and the
# fill is placed anew.
[frozen]
start = "build/lumihist_mask/final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "period_ns"
max = 9.615

# 4% of the base database's 32,257 placed cells each, counted from the
# functional round's database. The sum over every round from the base, the
# functional one included, is held to the same cap by the project's own
# check (make eco-cells).
[[goal]]
figure = "cells_added"
max = 1290

[[goal]]
figure = "cells_resized"
max = 1290

[[goal]]
figure = "cells_moved"
max = 1290

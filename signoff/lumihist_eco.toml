# Sign-off of the lumihist 104 MHz database, made by the timing round at
# 9.091 ns on the spare database (core_clk at 9.615 ns)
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

# The timing round resizes, buffers and moves cells of the spare database
# and nothing else, so the logic and the block's edge are held to that
# database. Placement and the clock tree stay free for the round, and the
# base layers are the round's own.
[frozen]
start = "build/lumihist_spare/final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "period_ns"
max = 9.615

# The late change's cap of 4% of the base's placed cells, all rounds from
# the base counted, less the spare round's cells: 1,300 less 544 in release
# 3.0 (base of 32,504). Release 3.1's base has 33,130 and its spare round
# adds 527, so 756 stays the tighter figure.
[[goal]]
figure = "cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 756

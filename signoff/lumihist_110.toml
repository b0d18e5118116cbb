# Sign-off of the lumihist 110 MHz database (core_clk at 9.091 ns). Its
# layout is that of the 104 MHz database, the timing round at 9.091 ns on
# the spare database.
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

# The timing round resizes, buffers and moves cells of the spare database
# and nothing else, so the logic and the block's edge are held to that
# database. Placement and the clock tree stay free for the round, and the
# base layers are the round's own.
[frozen]
start = "build/lumihist_spare/final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "period_ns"
max = 9.091

# The late change's cap of 4% of the base's placed cells, all rounds from
# the base counted, less the spare round's cells: 1,300 less 544 in release
# 3.0 (base of 32,504). Release 3.1's base has 33,130 and its spare round
# adds 527, so 756 stays the tighter figure.
[[goal]]
figure = "cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 756

# Sign-off of lumihist_compact at 110 MHz (core_clk at 9.091 ns): timing
# rounds on the compact's routed database. Each round's database is signed
# off with this file, its folder given by -D round=FOLDER.
include = [
    "signoff/lumihist.limits.toml",
    "signoff/lumihist_compact.limits.toml",
    "signoff/lumihist_compact.power.toml",
    "signoff/lumihist.common.toml",
]
# The grade's design file is the patched copy's with core_clk at 9.091 ns,
# so that every bench run and the throughput figures are made at 9.091 ns
design = "build/lumihist_compact_110/design.json"
name = "lumihist_compact_110"

[vars]
round = "build/lumihist_compact_110"

[files]
synth = "build/lumihist_compact/synth.v"
odb = "$round/final.odb"
gds = "$round/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lumihist_func.sdc"]
vars = { CORE_PERIOD = "9.091" }

[[mode]]
name = "shift"
sdc = ["constraints/lumihist_shift.sdc"]

[power]
workload = "test=workload,seed=1 +period_ns=9.091"

# The rounds resize, buffer and move cells of the compact's layout and
# nothing else, so the logic and the part's edge are held to that layout.
# Placement and the clock tree stay free for the rounds.
[frozen]
start = "build/lumihist_compact/final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "period_ns"
max = 9.091

# The late change's cap of 4% of the compact's placed standard cells, all
# rounds counted from the compact base: 1,310 of 32,760 in release 2.1.
# Release 3.1's compact has 33,712 (1,348), so 1,310 stays the tighter figure.
[[goal]]
figure = "cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1310

# Sign-off of the lumihist 100 MHz database, made by the spare round on the
# base database, with core_clk at the base's 10 ns. The 104 and 110 MHz
# databases are built on its base layers.
include = [
    "signoff/lumihist.limits.toml",
    "signoff/lumihist.power.toml",
    "signoff/lumihist.common.toml",
]
design = "build/lumihist_repair/design.json"
name = "lumihist_spare_eco"

[vars]
database = "build/lumihist_spare/final.odb"

# The spares change no function, so the layout is held to the base's netlist
[files]
synth = "build/lumihist/synth.v"
odb = "$database"
gds = "build/lumihist_spare/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lumihist_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lumihist_shift.sdc"]

# Not kept: netlist, which gains the spare cells and their tie cells, and
# base_layers, since the fill is placed anew around them
[frozen]
start = "build/lumihist/final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*"]
reason = "the spare clusters: each spare flop is a new register, clocked from an ungated leaf of its region's tree so that a metal round can use it, and is a new sink of that tree"

# 2% of release 3.0's base of 32,504 placed cells, tie cells included, under 2%
# of release 3.1's base of 33,130
[[goal]]
figure = "cells_added"
max = 650

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

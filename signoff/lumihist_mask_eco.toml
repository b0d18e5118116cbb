# Sign-off of the lumihist 100 MHz database of release 1.2, made by the
# functional ECO round on the routed base database (the mask takes effect at
# section starts), with core_clk at the base's 10 ns
include = [
    "signoff/lumihist.limits.toml",
    "signoff/lumihist.power.toml",
    "signoff/lumihist.common.toml",
]
design = "build/lumihist_mask/design.json"
name = "lumihist_mask_eco"

[vars]
database = "build/lumihist_mask/final.odb"

# The resynthesized patched copy is the netlist that equiv holds the layout to
[files]
synth = "build/lumihist_mask/synth.v"
odb = "$database"
gds = "build/lumihist_mask/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lumihist_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lumihist_shift.sdc"]

# The round changes function and nothing else of the frozen layout. Not kept:
# logic and netlist, which the patch changes, and base_layers, since the
# changed nets are routed again and the fill is placed anew.
[frozen]
start = "build/lumihist/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_25465_",
    "_25468_",
    "_25469_",
    "_27495_",
    "_41242_",
    "_41245_",
    "_41246_",
    "_41248_",
    "_41249_",
    "_41251_",
    "_41252_",
    "_41253_",
    "_41290_",
    "_41339_",
    "_41341_",
    "_41633_",
    "_41634_",
    "_41635_",
    "_41636_",
    "_41770_",
    "u_registers.applied_seen$_DFF_PN0_",
]
reason = "the gates that the round sweeps, because the new cones drive their nets and they drive nothing else, and u_registers.applied_seen, which release 1.2 no longer reads (its removal is listed in the round's cells.txt)"

# 1% of the base database's 32,257 placed cells each
[[goal]]
figure = "cells_added"
max = 322

[[goal]]
figure = "cells_removed"
max = 322

[[goal]]
figure = "cells_resized"
max = 322

[[goal]]
figure = "cells_moved"
max = 322

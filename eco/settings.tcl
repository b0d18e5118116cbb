# Settings of the 104 MHz timing ECO on the routed base database

set eco_period 9.615
set base_dir build/lumihist
set eco_dir build/lumihist_eco
set mask_dir build/lumihist_mask

# The rounds run at a fixed thread count, so that make repeats them
# exactly whatever the machine
set eco_threads 4

# Repair margins over the sign-off's own bars
set eco_setup_margin 0.08
set eco_hold_margin 0.04

# Delay cells that the route stage put on paths that later became setup
# critical. A cell whose hold slack exceeds this keeps its place but gets
# the shortest delay cell of the kit.
set delay_cells {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set short_delay_cell sg13g2_dlygate4sd1_1
set delay_cell_hold_slack 0.25

source flow/corner_spef.tcl

# Placement of lumihist
source flow/settings.tcl
read_views
read_db $build_dir/pdn.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# The repair leaves nets under case analysis alone, so scan_en is set free
# here to get its buffer tree
unset_case_analysis [get_ports scan_en]

# Global placement, timing driven: without it the output FIFO's queue drifted toward the
# stream reader, and the res_ready paths crossed 400 um of wire after a weak gate
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Tie cells beside their loads, then slew, capacitance and fanout repair.
# Long wires are buffered too, since the SRAM outputs allow only 64 fF, and
# the margins allow for routed loads up to 1.4 times the estimate there.
repair_tie_fanout -separation 2 [join $tie_low /]
repair_tie_fanout -separation 2 [join $tie_high /]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $place_slew_margin -cap_margin $place_cap_margin

# Setup repair at the base period, with a small margin for the flow's
# correlation with sign-off
repair_timing -setup -setup_margin $setup_margin

# Detailed placement
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/placed.odb
write_verilog $build_dir/placed.v

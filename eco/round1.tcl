# ECO round 1 on the functional round's database (release 1.2), core_clk at 9.615 ns
#
# Delay cells that a hold repair put on paths that are setup critical at
# 9.615 ns get the kit's shortest delay cell where their hold allows it.
# Sizing and buffering then take what is left of setup, and hold is mended
# where the changes cost it or where it is short of the round's margin.
source flow/settings.tcl
source eco/settings.tcl
set round 1
set round_input $mask_dir
set round_dir $eco_dir/round$round
source eco/open.tcl

# Shorter delay cells where hold is to spare. Cells that feed a scan input
# are left alone, since the functional mode does not time the shift path.
set shortened {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $delay_cells} continue
    set name [$inst getName]
    set output [get_pins $name/X]
    if {[get_property $output slack_max] >= $eco_setup_margin} continue
    if {[get_property $output slack_min] < $delay_cell_hold_slack} continue
    set scan_load 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] in {SCD SCE}} {
            set scan_load 1
        }
    }
    if {$scan_load} continue
    replace_cell $name $short_delay_cell
    lappend shortened [list $name $master]
}
foreach entry $shortened {
    lassign $entry name master
    set hold [get_property [get_pins $name/X] slack_min]
    if {$hold < $eco_hold_margin} {
        replace_cell $name $master
        puts "kept $name as $master, hold slack [format %.3f $hold] with the short cell"
    } else {
        puts "shortened $name from $master, hold slack [format %.3f $hold]"
    }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Sizing and buffering of the paths still short of the margin. Buffers of
# the base stay, so that every start cell keeps its place.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

source eco/close.tcl

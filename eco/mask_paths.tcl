# Worst paths through the functional round's new cells, and into the clock
# gate that the mask load's issue enables, at one corner
source flow/settings.tcl
source eco/settings.tcl
set round_dir $::env(ROUND_DIR)
set corner $::env(CORNER)

read_views $corner
set_thread_count $eco_threads
read_db $round_dir/final.odb
set ::env(CORE_PERIOD) 10.0
set ::clock_tree_built 1
read_sdc constraints/lumihist_func.sdc
source $platform_dir/setRC.tcl
write_corner_spef $round_dir/final.spef $round_dir/paths_$corner.spef $corner
read_spef $round_dir/paths_$corner.spef
file delete $round_dir/paths_$corner.spef

set new_pins [get_pins -quiet mask_eco_cell_*/*]
if {[llength $new_pins] == 0} {
    error "no new cells of the functional round in $round_dir/final.odb"
}
set report $round_dir/new_paths_$corner.txt
set out [open $report w]
puts $out "new cells: [llength [get_cells mask_eco_cell_*]]"
close $out
report_checks -through $new_pins -path_delay max -group_path_count 5 -format end >> $report
report_checks -through $new_pins -path_delay min -group_path_count 5 -format end >> $report
report_checks -through $new_pins -path_delay max -format full_clock_expanded -digits 3 >> $report
report_checks -to [get_pins u_registers.u_transfer_gate.u_cell/GATE] -path_delay max -format full_clock_expanded -digits 3 >> $report
report_checks -to [get_pins u_registers.u_transfer_gate.u_cell/GATE] -path_delay min -digits 3 >> $report

# Flow timing of a lumihist_compact database at one corner. The parasitics
# come before the constraints, since the port budgets are counted from the
# mean clock arrival once the tree is built.
source flow/settings.tcl
source flow/compact/settings.tcl
set database [expr {[info exists ::env(TIMING_DB)] ? $::env(TIMING_DB) : "$build_dir/spares.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set label $::env(LABEL)

read_views $corner
read_db $database
source $platform_dir/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
if {[info exists ::env(TREE)]} {
    set ::clock_tree_built 1
}
read_sdc $sdc_func

set summary $report_dir/$label.txt
report_worst_slack -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
report_checks -path_delay max -group_path_count 1 -format end >> $summary
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $report_dir/[string map {timing paths} $label].txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 \
    > $report_dir/[string map {timing hold_paths} $label].txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/[string map {timing electrical} $label].txt

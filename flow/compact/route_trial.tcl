# Global route of the placed lumihist_compact database, ahead of the clock
# tree, to judge the arrangement by its overflow and its timing on the
# global routes
source flow/settings.tcl
source flow/compact/settings.tcl
read_views
read_db $build_dir/spares.odb
source $platform_dir/setRC.tcl

set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/route_trial_congestion.rpt -verbose

estimate_parasitics -global_routing
read_sdc $sdc_func
set summary $report_dir/route_trial_timing.txt
report_worst_slack -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_checks -path_delay max -group_path_count 1 -format end >> $summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $report_dir/route_trial_paths.txt
write_guides $build_dir/route_trial.guide

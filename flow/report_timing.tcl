# Slow-corner timing of the placed database at the period in CORE_PERIOD
source flow/settings.tcl
read_views
read_db $build_dir/placed.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set label [string map {. p} $core_period]
set summary $report_dir/place_timing_$label.txt
report_worst_slack -max -digits 3 > $summary
report_tns -digits 3 >> $summary
report_checks -path_delay max -group_path_count 1 -format end >> $summary
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $report_dir/place_paths_$label.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical_$label.txt

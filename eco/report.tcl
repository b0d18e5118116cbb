# Timing of one ECO round at one corner in one mode, from its extracted parasitics
source flow/settings.tcl
source eco/settings.tcl
if {[info exists ::env(ECO_PERIOD)]} {
    set eco_period $::env(ECO_PERIOD)
}
set round_dir $::env(ROUND_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)

read_views $corner
set_thread_count $eco_threads
read_db $round_dir/final.odb
set ::env(CORE_PERIOD) $eco_period
set ::clock_tree_built 1
read_sdc constraints/lumihist_$mode.sdc
source $platform_dir/setRC.tcl
write_corner_spef $round_dir/final.spef $round_dir/timing_$corner.spef $corner
read_spef $round_dir/timing_$corner.spef
file delete $round_dir/timing_$corner.spef

set label $round_dir/timing_${mode}_$corner
report_worst_slack -max -digits 3 > $label.txt
report_tns -max -digits 3 >> $label.txt
report_worst_slack -min -digits 3 >> $label.txt
report_tns -min -digits 3 >> $label.txt
report_checks -path_delay max -group_path_count 10 -format end > ${label}_setup_ends.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > ${label}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > ${label}_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${label}_electrical.txt

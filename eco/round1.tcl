# Timing round of the 104 MHz database on the spare database, core_clk at 9.615 ns
#
# The round may use spare cells and change wires, and nothing in the base
# layers. It first times the spare database at the ECO period, one corner a
# session as sign-off does, and stops with the worst paths of a corner that
# is short of sign-off's bars. Where nothing is short the database goes on
# unchanged.
source flow/settings.tcl
source eco/settings.tcl
set round_dir $eco_dir/round1
set start_dir build/lumihist_spare
set corner $::env(CORNER)
file mkdir $round_dir

read_views $corner
set_thread_count $eco_threads
read_db $start_dir/round/final.odb
set ::env(CORE_PERIOD) $eco_period
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
write_corner_spef $start_dir/round/final.spef $round_dir/input_$corner.spef $corner
read_spef $round_dir/input_$corner.spef
file delete $round_dir/input_$corner.spef

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set check [open $round_dir/check_$corner.txt w]
puts $check [format "%s setup %.3f hold %.3f" $corner $setup $hold]
close $check
report_checks -path_delay min_max -group_path_count 5 -format end > $round_dir/paths_$corner.txt
if {$setup < 0.0 || $hold < 0.0} {
    error "paths short of sign-off's bars at the $corner corner ($round_dir/paths_$corner.txt): the round must take spare cells"
}

# Timing of a routed database at the grade's period at one corner in one
# mode, with every endpoint short of the bar listed for grouping by path
source flow/settings.tcl
source eco/settings.tcl
set database $::env(DATABASE)
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set period $::env(PERIOD)
set slack_bar [expr {[info exists ::env(SLACK_BAR)] ? $::env(SLACK_BAR) : 0.0}]
file mkdir $out_dir

# The flow's Liberty and parasitics unless others are named, to set the
# flow's timing beside sign-off's
if {[info exists ::env(LIBERTY)]} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach lib $::env(LIBERTY) {
        read_liberty $lib
    }
} else {
    read_views $corner
}
set_thread_count $eco_threads
read_db $database/final.odb
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    write_corner_spef $database/final.spef $out_dir/input_${mode}_$corner.spef $corner
    read_spef $out_dir/input_${mode}_$corner.spef
    file delete $out_dir/input_${mode}_$corner.spef
}

# The port budgets count from the mean clock arrival that the SDC measures
# as it is read, so the parasitics go in first
set ::env(CORE_PERIOD) $period
set ::clock_tree_built 1
read_sdc constraints/lumihist_$mode.sdc

set label $out_dir/${mode}_$corner
report_worst_slack -max -digits 3 > ${label}_slack.txt
report_tns -max -digits 3 >> ${label}_slack.txt
report_worst_slack -min -digits 3 >> ${label}_slack.txt
report_tns -min -digits 3 >> ${label}_slack.txt

# Every endpoint under the bar, worst path each, as JSON with every pin of
# the data path, for grouping and for the cell and wire split
foreach min_max {max min} name {setup hold} {
    report_checks -path_delay $min_max -group_path_count 20000 -endpoint_path_count 1 \
        -slack_max $slack_bar -format json > ${label}_$name.json
}

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > ${label}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > ${label}_hold_paths.txt

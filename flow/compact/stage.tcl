# Runs one of the L's stage scripts on lumihist_compact. The compact
# settings are read after the L's, so that the stage works in the compact
# build folder with the compact's values. The L's scripts stay as they are
# for the L, and the few changes that the compact needs are made here to
# the text, each one checked to apply.
set stage_script $::env(STAGE)
set stream [open $stage_script]
set script [read $stream]
close $stream

set settings "source flow/settings.tcl"
set changes [dict create]
dict lappend changes * $settings "$settings\nsource flow/compact/settings.tcl"

# The clock tree starts from the database with the spare clusters, which
# go in after scan stitching so that their flops stay off the chains. The
# tree stage removes every buffer that drives nothing, which a spare buffer
# never does, so the spares are kept out of that sweep.
dict lappend changes cts.tcl {read_db $build_dir/scanned.odb} {read_db $build_dir/spares.odb}
dict lappend changes cts.tcl \
    "if \{!\[string match sg13g2_buf_* \[\[\$inst getMaster\] getName\]\]\} continue" \
    "if \{!\[string match sg13g2_buf_* \[\[\$inst getMaster\] getName\]\] || \[string match spare_* \[\$inst getName\]\]\} continue"

# Routing starts from the database whose clock leaves are balanced
dict lappend changes route.tcl {read_db $build_dir/cts.odb} {read_db $build_dir/balanced.odb}

# The hold repair starts from the leaves balanced on the extracted routes
dict lappend changes hold.tcl {read_db $build_dir/routed.odb} {read_db $build_dir/leaves/final.odb}
dict lappend changes hold.tcl {write_corner_spef $build_dir/routed.spef} {write_corner_spef $build_dir/leaves/final.spef}

# The final database is the closing round's
dict lappend changes finish.tcl {read_db $build_dir/hold.odb} {read_db $build_dir/eco/final.odb}

# The port budgets count from the mean clock arrival, so the routing and
# hold stages read the parasitics, or their estimate, before the SDC
dict lappend changes route.tcl "read_sdc \$sdc_func\nsource \$platform_dir/setRC.tcl\n" \
    "source \$platform_dir/setRC.tcl\nestimate_parasitics -placement\nread_sdc \$sdc_func\n"
# The routing stage's estimate is made again once the SRAM diodes are in,
# since the parasitics it holds predate them (EST-0104 at global route)
dict lappend changes route.tcl "global_connect\n\n# Global route." \
    "global_connect\nestimate_parasitics -placement\n\n# Global route."
dict lappend changes hold.tcl "read_sdc \$sdc_func\nsource \$platform_dir/setRC.tcl\nset_dont_use \$dont_use\nunset_case_analysis \[get_ports scan_en\]\n" \
    "source \$platform_dir/setRC.tcl\nset_dont_use \$dont_use\n"
dict lappend changes hold.tcl "\}\nreport_worst_slack -max -digits 3\n" \
    "\}\nread_sdc \$sdc_func\nunset_case_analysis \[get_ports scan_en\]\nreport_worst_slack -max -digits 3\n"

foreach key [list * [file tail $stage_script]] {
    if {![dict exists $changes $key]} continue
    foreach {from to} [dict get $changes $key] {
        if {[llength [regexp -all -inline -indices ***=$from $script]] != 1} {
            error "$stage_script does not hold exactly once the text that the compact changes:\n$from"
        }
        set script [string map [list $from $to] $script]
    }
}
if {[info exists ::env(SHOW_SCRIPT)]} {
    puts $script
    return
}
eval $script

# Routing of lumihist: global route, antenna repair, fill and detailed route
source flow/settings.tcl
read_views {slow fast}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc elapsed {label start} {
    puts [format "%s took %.1f minutes" $label [expr {([clock seconds] - $start) / 60.0}]]
}

# Diodes beside the SRAM inputs, ahead of the first global route. They
# hold their sites through this stage, while other cells move aside.
source flow/sram_diodes.tcl
set diodes [place_sram_diodes $block firm]
foreach diode $diodes {
    $diode setPlacementStatus FIRM
}
detailed_placement
global_connect

# Global route. Metal2 is kept the least crowded, since it sets the
# detailed router's pace here.
set start [clock seconds]
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
elapsed "global route" $start

# Metal5 over the macros: the only layer that crosses them
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set crossing([$inst getName]) 0
    }
}
foreach net [$block getNets] {
    set seen {}
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $metal5} continue
        set shape [$guide getBox]
        foreach inst $macros {
            set box [$inst getBBox]
            if {$inst ni $seen && [$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] &&
                [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                lappend seen $inst
                incr crossing([$inst getName])
            }
        }
    }
}
set report [open $report_dir/metal5_over_macros.txt w]
foreach inst $macros {
    set box [$inst getBBox]
    set tracks [expr {([$box yMax] - [$box yMin]) / (0.42 * $dbu)}]
    puts $report [format "%-22s %4d nets on Metal5 over %.0f tracks" [$inst getName] $crossing([$inst getName]) $tracks]
}
close $report

# Repair on the global routes, which read slower than the placement's
# estimate, then route the changed nets again
set start [clock seconds]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
place_sram_diodes $block
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
elapsed "repair on global routes" $start

# Antenna diodes, then fill with plain fill cells
set start [clock seconds]
repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
detailed_placement
check_placement -verbose
filler_placement $fill_cells
global_connect
elapsed "antenna repair and fill" $start

# Detailed route
set start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -save_guide_updates -verbose 1
elapsed "detailed route" $start

# More rounds where wires still break an antenna rule
check_antennas -report_file $report_dir/antenna.rpt
for {set round 2} {$round <= $antenna_rounds && [ant::antenna_violation_count] > 0} {incr round} {
    set start [clock seconds]
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
    check_antennas -report_file $report_dir/antenna.rpt
    elapsed "antenna round $round" $start
}

foreach diode $diodes {
    $diode setPlacementStatus PLACED
}
write_db $build_dir/routed.odb

# Parasitics for the hold check on the extracted routes, written after the
# database, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/routed.spef

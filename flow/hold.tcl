# Hold of lumihist on the extracted routes, repaired before finishing.
# The global routes read some clock branches up to 0.3 ns slower than
# extraction does and others only 0.15 ns slower, which turned a few SRAM
# data inputs from +0.12 ns at global route into misses of up to 0.08 ns.
source flow/settings.tcl
source flow/corner_spef.tcl
read_views {slow fast}
read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

foreach corner {slow fast} {
    write_corner_spef $build_dir/routed.spef $build_dir/routed_$corner.spef $corner
    read_spef -corner $corner $build_dir/routed_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repairs with every placed cell locked
foreach inst [$block getInsts] {
    set start([$inst getName]) [[$inst getMaster] getName]
}
remove_fillers
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# A driver over its capacitance limit on the extracted routes gets a buffer
# beside it for its farthest load. The repair on the global routes met the
# limit with its margin, but extraction read 301.7 fF of 300 on the L's
# res_data[34] register, and repair_design reads no SPEF.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set report [sta::redirect_string_end]
foreach inst [$block getInsts] {
    set by_name([string map {\\ {}} [$inst getName]]) $inst
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set split 0
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    set driver [[set by_name($inst_name)] findITerm $pin_name]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set farthest {}
    set distance -1
    foreach load [[$driver getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        lassign [[$load getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $distance} {
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            set farthest $load
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master cap_buffer_$split]
    set net [odb::dbNet_create $block cap_net_$split]
    [$buffer findITerm A] connect [$driver getNet]
    $farthest disconnect
    $farthest connect $net
    [$buffer findITerm X] connect $net
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    puts "$inst_name/$pin_name: cap_buffer_$split drives [[$farthest getInst] getName], [expr {$distance / 1000.0}] um away"
    incr split
}
puts "$split drivers over their capacitance limit split"
repair_timing -hold -hold_margin $routed_hold_margin
source flow/sram_diodes.tcl
set diodes [place_sram_diodes $block]
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start($name)] || $start($name) ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "[llength $changed] cells added or resized for hold"
lappend changed {*}$diodes

# Nets of the changed cells are routed again
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
if {[llength $changed]} {
    detailed_route -output_drc $report_dir/hold_drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/hold_antenna.rpt
for {set round 2} {$round <= $antenna_rounds && [ant::antenna_violation_count] > 0} {incr round} {
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $report_dir/hold_drc.rpt -verbose 1
    check_antennas -report_file $report_dir/hold_antenna.rpt
}
foreach corner {slow fast} {
    file delete $build_dir/routed_$corner.spef
}

write_db $build_dir/hold.odb

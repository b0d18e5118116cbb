# End of an ECO round: legalize the new and resized cells around the locked
# rest, route again the nets whose pins changed or moved, then antennas,
# fill and the round's database, netlist, DEF, SPEF and GDS

# Start cells that kept their master stay locked while the rest is legalized
proc legalize {} {
    global block start
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists start($name)]} continue
        if {[[$inst getMaster] getName] ne [lindex $start($name) 0]} continue
        if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} continue
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach entry $locked {
        [lindex $entry 0] setPlacementStatus [lindex $entry 1]
    }
}

# Cells added, resized, moved and removed against the round's start
proc compare_with_start {} {
    global block start added resized moved removed
    set added {}
    set resized {}
    set moved {}
    set removed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        if {![info exists start($name)]} {
            lappend added $name
            continue
        }
        lassign $start($name) master location orient
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $name
        }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
    foreach name [array names start] {
        if {[$block findInst $name] eq "NULL"} {
            lappend removed $name
        }
    }
}

# An SRAM input behind a new buffer takes its diode along to the new net
source flow/sram_diodes.tcl
place_sram_diodes $block

legalize
check_placement -verbose
compare_with_start
puts "round $round after legalization: added [llength $added], resized [llength $resized], moved [llength $moved], removed [llength $removed]"

# Nets to route again: new nets, and nets whose terminals changed or sit
# on a cell that was resized or moved
foreach name [concat $resized $moved] {
    set changed($name) 1
}
set reroute {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terminals {}
    set touched 0
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        lappend terminals "$inst_name/[[$iterm getMTerm] getName]"
        if {[info exists changed($inst_name)]} {
            set touched 1
        }
    }
    set name [$net getName]
    if {$touched || ![info exists start_net($name)] || $start_net($name) ne [lsort $terminals]} {
        lappend reroute $net
    }
}
foreach net $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "round $round: [llength $reroute] nets to route again"
global_route -end_incremental -congestion_report_file $round_dir/congestion.rpt

# Fill, then detailed route and antenna rounds as in the base flow
filler_placement $fill_cells
global_connect
detailed_route -output_drc $round_dir/route_drc.rpt -verbose 1
check_antennas -report_file $round_dir/antenna.rpt
for {set pass 2} {$pass <= $antenna_rounds && [ant::antenna_violation_count] > 0} {incr pass} {
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
    legalize
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $round_dir/route_drc.rpt -verbose 1
    check_antennas -report_file $round_dir/antenna.rpt
}
check_placement -verbose

# Counts for the record
compare_with_start
set summary [open $round_dir/cells.txt w]
puts $summary "added [llength $added]"
puts $summary "resized [llength $resized]"
puts $summary "moved [llength $moved]"
puts $summary "removed [llength $removed]"
puts $summary "rerouted_nets [llength $reroute]"
foreach kind {added resized moved removed} {
    foreach name [lsort [set $kind]] {
        puts $summary "$kind $name"
    }
}
close $summary

# Written ahead of extraction, which drops the router's patches
write_db $round_dir/final.odb
write_def $round_dir/final.def
write_verilog $round_dir/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $round_dir/final.spef
foreach corner {slow fast} { file delete $round_dir/input_$corner.spef }

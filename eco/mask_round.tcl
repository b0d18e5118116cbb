# Functional ECO round of release 1.2 on the routed base database, core_clk at 10 ns
#
# The patch script (eco/mask_patch.py) names the gates to add, the nets that
# they drive in place of the old drivers, the register pins to rewire and the
# registers to remove. We apply it, sweep the gates that no longer drive
# anything, place the new cells beside their loads with the base locked, repair
# timing and hold on the changed paths, and route the changed nets.
source flow/settings.tcl
source eco/settings.tcl
set eco_period 10.0
set round mask
set round_input $base_dir
set round_dir $mask_dir/round
source eco/open.tcl

set patch_cells {}
set patch_drives {}
set patch_pins {}
set patch_removed {}
source $mask_dir/patch.tcl

set db [ord::get_db]

# Netlist names carry plain brackets, which the database escapes
proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# A net keeps one load in hand of the kit's fanout limit of 8
set max_fanout 8

# Patch nets
proc patch_net {name} {
    global block alias
    if {[info exists alias($name)]} {
        set name $alias($name)
    }
    set net [find_net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# The net that a reference names. An existing net is taken at the buffer of
# its tree nearest to the load, so that a rewired reset pin is not hung on
# the root of the reset tree.
proc reference_net {reference location} {
    global block max_fanout
    lassign $reference kind name
    if {$kind eq "new"} {
        return [patch_net $name]
    }
    set net [find_net $name]
    if {$net eq "NULL"} {
        error "patch names net $name, which the database lacks"
    }
    if {$location eq ""} {
        return $net
    }
    set best $net
    set best_distance [net_distance $net $location]
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach tree_net $frontier {
            foreach iterm [$tree_net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
                set output [$inst findITerm X]
                set child [$output getNet]
                if {$child eq "NULL"} continue
                lappend next $child
                set distance [net_distance $child $location]
                if {$distance < $best_distance && [llength [$child getITerms]] <= $max_fanout} {
                    set best $child
                    set best_distance $distance
                }
            }
        }
        set frontier $next
    }
    return $best
}

proc net_distance {net location} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            return [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
        }
    }
    return 1e12
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Nets driven anew: the old driver lets go, and the new cone's output takes
# the net's name, so every load and buffer of the net stays as routed
set swept_insts {}
foreach entry $patch_drives {
    lassign $entry name reference
    set net [find_net $name]
    if {$net eq "NULL"} {
        error "patch drives net $name, which the database lacks"
    }
    set old [driver_iterm $net]
    if {$old ne ""} {
        lappend swept_insts [$old getInst]
        $old disconnect
    }
    if {[lindex $reference 0] eq "new"} {
        set alias([lindex $reference 1]) [$net getName]
    } else {
        set target [reference_net $reference ""]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $target
        }
    }
}

# New cells, first at the origin, then beside what they connect
set new_insts {}
foreach entry $patch_cells {
    lassign $entry name master_name origin pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    set connections($name) $pins
}

proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            lappend points [$other_inst getLocation]
        }
    }
    return $points
}

foreach inst $new_insts {
    foreach pin_reference $connections([$inst getName]) {
        lassign $pin_reference pin reference
        [$inst findITerm $pin] connect [reference_net $reference ""]
    }
}

# Place each new cell at the mean of its placed neighbours, twice over, so
# that chains of new cells follow their ends
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_insts {
        set points [placed_neighbours $inst]
        if {[llength $points] == 0} continue
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "new cell [$inst getName] has no placed neighbour"
    }
}

# Existing nets of the new cells' inputs, now taken at the nearest buffer
foreach inst $new_insts {
    foreach pin_reference $connections([$inst getName]) {
        lassign $pin_reference pin reference
        if {[lindex $reference 0] ne "net"} continue
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect [reference_net $reference [$inst getLocation]]
    }
}

# Register pins rewired
foreach entry $patch_pins {
    lassign $entry cell pin reference
    set inst [find_inst $cell]
    if {$inst eq "NULL"} {
        error "patch rewires $cell, which the database lacks"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net $reference [$inst getLocation]]
    if {$old ne "NULL"} {
        set old_driver [driver_iterm $old]
        if {$old_driver ne ""} {
            lappend swept_insts [$old_driver getInst]
        }
    }
}

# Dead gates: a cell whose outputs drive nothing goes, and so may its drivers
proc sweep_dead {pending} {
    global block new_names swept
    while {[llength $pending] > 0} {
        set name [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $name in $new_names} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set live 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    set live 1
                }
            } else {
                lappend inputs $net
            }
        }
        if {$live} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] ni {POWER GROUND}} {
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
        lappend swept $name
        foreach net $inputs {
            set driver [driver_iterm $net]
            if {$driver ne ""} {
                lappend pending [[$driver getInst] getName]
            }
        }
}
}

set new_names {}
foreach inst $new_insts {
    lappend new_names [$inst getName]
}
set swept {}
set pending {}
foreach inst $swept_insts {
    lappend pending [$inst getName]
}
sweep_dead $pending

# Removed registers leave the scan chain once the dead gates are gone: what
# their output still drives (the next scan input, directly or through hold
# buffers) takes the removed register's scan input
set removed_inputs {}
foreach cell $patch_removed {
    set inst [find_inst $cell]
    if {$inst eq "NULL"} {
        error "patch removes $cell, which the database lacks"
    }
    set chain_in [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set load_master [[[$iterm getInst] getMaster] getName]
        set load_pin [[$iterm getMTerm] getName]
        if {$load_pin ne "SCD" && ![string match sg13g2_buf_* $load_master] && ![string match sg13g2_dlygate* $load_master]} {
            error "removed register $cell still drives [[$iterm getInst] getName]/$load_pin"
        }
        $iterm disconnect
        $iterm connect $chain_in
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set driver [driver_iterm $net]
            if {$driver ne ""} {
                lappend removed_inputs [[$driver getInst] getName]
            }
        }
    }
    puts "removed register $cell from the scan chain"
    lappend swept $cell
    odb::dbInst_destroy $inst
}
sweep_dead $removed_inputs

# Chain report of the new database for the scan shift check, without the
# removed registers
set report [open $base_dir/reports/scan_chains.txt]
set chains [open $round_dir/scan_chains.txt w]
while {[gets $report line] >= 0} {
    if {[string match "#*" $line]} {
        puts $chains $line
        continue
    }
    lassign $line chain clock position register
    if {$register in $patch_removed} continue
    if {![info exists next_position($chain)]} {
        set next_position($chain) 0
    }
    puts $chains "$chain $clock $next_position($chain) $register"
    incr next_position($chain)
}
close $report
close $chains

puts "patch: [llength $new_insts] cells added, [llength $swept] dead cells swept, [llength $patch_drives] nets driven anew, [llength $patch_pins] pins rewired"
global_connect

# Fanout of the new nets, timing of the changed paths and hold where the
# rewiring cost it. The new nets have no parasitics until they are routed,
# so the margins of the timing rounds stand for their wires.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

source eco/close.tcl

# Leaf balancing of the core_clk tree of lumihist_compact, after the
# clock tree stage. The log converters' pipelines run from the counter
# channel down the column, so their gated subtrees span about a millimetre,
# and the builder's trees below those gates spread their leaves by up to
# 0.5 ns. Leaves that arrive early get buffers in front of their driver
# until every leaf lies within a window below the latest.
source flow/settings.tcl
source flow/compact/settings.tcl
read_views {slow fast}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
estimate_parasitics -placement
read_sdc $sdc_func
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/compact/clock_pads.tcl

# Long tree nets. One net of the u_log_1 subtree ran from the result channel
# to the counter channel with six loads and extracted at 0.695 ns where the
# estimate read 0.405 ns, while no other tree pin was estimated over 0.30 ns.
# A net estimated over that figure gets its far loads grouped by distance,
# and each group a repeater halfway between the driver and the group.
# The flow's clock wire resistance is that of the upper layers, and long
# tree nets are routed partly on Metal2 and Metal3: with it, a net of seven
# branch buffers about 600 um from their driver read under 0.30 ns and
# extracted at 0.50 ns, while the platform's clock wire values read 0.49 ns.
# The long nets are therefore judged with the platform's values, and the
# flow's come back for the padding.
set clock_split_slew 0.30
set clock_split_near 150.0
set clock_split_group 400.0
set clock_split_rounds 2

proc input_slew {iterm} {
    set pin [pin_of $iterm]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc distance {a b} {
    global dbu
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

# Loads joined while any member of a group lies within the group distance
proc load_groups {loads} {
    global clock_split_group
    set groups {}
    foreach iterm $loads {
        set joined [list $iterm]
        set others {}
        foreach group $groups {
            set close 0
            foreach member $group {
                if {[distance $iterm $member] <= $clock_split_group} {
                    set close 1
                    break
                }
            }
            if {$close} {
                lappend joined {*}$group
            } else {
                lappend others $group
            }
        }
        set groups [linsert $others end $joined]
    }
    return $groups
}

set repeaters 0
set split_report {}
source $platform_dir/setRC.tcl
estimate_parasitics -placement
for {set round 1} {$round <= $clock_split_rounds} {incr round} {
    set splits {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        set slow 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            lappend loads $iterm
            if {[input_slew $iterm] > $clock_split_slew} {
                set slow 1
            }
        }
        if {!$slow || $driver eq ""} continue
        set far {}
        foreach iterm $loads {
            if {[distance $iterm $driver] > $clock_split_near} {
                lappend far $iterm
            }
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach group [load_groups $far] {
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $group {
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {($driver_x + $sum_x / [llength $group]) / 2.0 / $dbu}]
            set y [expr {($driver_y + $sum_y / [llength $group]) / 2.0 / $dbu}]
            lappend splits [list [$net getName] [lmap iterm $group {pin_of $iterm}] $x $y]
        }
    }
    foreach split $splits {
        lassign $split name pins x y
        insert_buffer -buffer_cell $clock_split_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name clock_split_repeater_$repeaters -net_name clock_split_net_$repeaters
        lappend split_report [format "round %d: %s, %d loads behind clock_split_repeater_%d at (%.1f, %.1f)" \
            $round $name [llength $pins] $repeaters $x $y]
        incr repeaters
    }
    if {![llength $splits]} break
    estimate_parasitics -placement
}
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
estimate_parasitics -placement

# Rounds of padding on the estimate, each measured again
set pads 0
set report [open $report_dir/balance.txt w]
foreach line $split_report {
    puts $report $line
}
puts $report "$repeaters repeaters on long tree nets"
set registers [registers]
lassign [spread $registers] low high
puts $report [format "before: core_clk registers from %.3f to %.3f ns, spread %.3f ns" $low $high [expr {$high - $low}]]
for {set round 1} {$round <= $clock_leaf_rounds} {incr round} {
    set padded [pad_round $registers $clock_leaf_window clock_leaf_pad]
    estimate_parasitics -placement
    set registers [registers]
    lassign [spread $registers] low high
    puts $report [format "round %d: %d tree cells padded, registers from %.3f to %.3f ns, spread %.3f ns" \
        $round [dict size $padded] $low $high [expr {$high - $low}]]
    if {![dict size $padded]} break
}

# The SRAM clocks land ahead of the register mean by the planned margin, as
# the tree stage left them, one stage at a time in front of each pin
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins [$inst findITerm A_CLK]
    }
}
set sram_pads 0
for {set round 0} {$round < $sram_pad_rounds} {incr round} {
    set mean [register_mean [registers]]
    set inserted 0
    foreach iterm $sram_pins {
        set pin [pin_of $iterm]
        set early [expr {$mean - [arrival_of $pin]}]
        if {$early - $sram_clock_early > $sram_pad_stage / 2.0} {
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell $sram_pad_buffer -load_pins $pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_sram_pad_$sram_pads -net_name clock_sram_pad_net_$sram_pads
            incr sram_pads
            incr inserted
        }
    }
    if {$inserted == 0} break
    estimate_parasitics -placement
}
set mean [register_mean [registers]]
foreach iterm $sram_pins {
    puts $report [format "%-22s %.3f ns ahead of the register mean" [[$iterm getInst] getName] \
        [expr {$mean - [arrival_of [pin_of $iterm]]}]]
}
puts $report "$pads padding buffers on the register tree, $sram_pads in front of SRAM clock pins"
close $report

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $build_dir/balanced.odb

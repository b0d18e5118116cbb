# Clock trees of lumihist, with the SRAMs tapped early, then timing repair
source flow/settings.tcl
read_views {slow fast}
read_db $build_dir/scanned.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Shift paths get hold repair only with scan_en free
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SRAM clock pins leave core_clk while the tree is built, so that the
# builder balances the flops alone. They are tapped earlier below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm A_CLK]
        $iterm disconnect
        lappend sram_clock_pins $iterm
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr none -repair_clock_nets

set_propagated_clock [all_clocks]

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc output_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Nets of a clock from its port, through buffers and clock gates
proc clock_nets {net} {
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
                ([string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                set output [output_of $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}

# The builder gives a few roots below the clock gates up to sixteen loads,
# over the kit's fanout limit. Their loads are split by location into
# groups of eight at most, each behind a buffer of its own.
set split_buffers 0
foreach clock $scan_clocks {
    foreach net [clock_nets [[$block findBTerm $clock] getNet]] {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                set box [[$iterm getInst] getBBox]
                lappend loads [list [$box xMin] [$box yMin] $iterm]
            }
        }
        if {[llength $loads] <= $clock_fanout_limit} continue
        set groups [expr {int(ceil([llength $loads] / double($clock_fanout_limit)))}]
        if {$groups > $clock_fanout_limit} {
            error "clock net [$net getName] has [llength $loads] loads, too many to split once"
        }
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set pins {}
            set x 0
            set y 0
            foreach load $group {
                lappend pins [pin_of [lindex $load 2]]
                incr x [lindex $load 0]
                incr y [lindex $load 1]
            }
            set count [llength $group]
            insert_buffer -buffer_cell $clock_split_buffer -net [get_nets [$net getName]] -load_pins $pins \
                -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
                -buffer_name clock_split_buffer_$split_buffers -net_name clock_split_$split_buffers
            incr split_buffers
        }
    }
}
estimate_parasitics -placement

# Latest rising-edge arrival at a pin, -Inf where the clock does not reach
proc latest_arrival {pin} {
    sta::worst_slack_cmd max
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return -Inf
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc location_of {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[$iterm getBBox] ne "NULL"} {
        set box [$iterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean slow-corner latency of the core_clk registers
set latencies {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    lappend latencies [latest_arrival $pin]
}
set core_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

# Candidate taps: the nets of the free core_clk tree, above the clock
# gates, each with its driver's arrival and place
set taps {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set output [[output_of $inst] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "NULL" && $loads < $clock_fanout_limit} {
        set arrival [latest_arrival [pin_of $driver]]
        if {$arrival > -Inf} {
            lappend taps [list $net $arrival [location_of $driver]]
        }
    }
}

# Each SRAM gets a buffer halfway between its clock pin and a tree net
# whose arrival, plus the buffer and the wire, lands the pin early by the
# target. The halves of the long wire keep the slew down on both sides.
# Candidates are tried in the order of that estimate until one measures
# inside the window.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set tap_report {}
set index 0
foreach sram_pin $sram_clock_pins {
    set target [expr {$core_latency - $sram_clock_early}]
    lassign [location_of $sram_pin] px py
    set ranked {}
    foreach tap $taps {
        lassign $tap net arrival location
        lassign $location x y
        set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
        if {$distance > $sram_tap_reach} continue
        set estimate [expr {$arrival + $sram_tap_delay + $sram_tap_wire_delay * $distance}]
        lappend ranked [list [expr {abs($estimate - $target)}] $net [list [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]]]
    }
    set ranked [lsort -real -index 0 $ranked]
    set name [[$sram_pin getInst] getName]
    set tapped 0
    foreach candidate [lrange $ranked 0 [expr {$sram_tap_tries - 1}]] {
        lassign $candidate error net location
        set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
        set clock_net [odb::dbNet_create $block sram_clock_$index]
        $clock_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $clock_net
        $sram_pin connect $clock_net
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set early [expr {$core_latency - [latest_arrival [pin_of $sram_pin]]}]
        puts [format "%s on %s: estimate off by %.3f ns, %.3f ns early" $name [$net getName] $error $early]
        if {$early >= $sram_clock_window_min && $early <= $sram_clock_window_max} {
            lappend tap_report [format "%-22s tapped on %-28s %.3f ns ahead of the flops" $name [$net getName] $early]
            set tapped 1
            break
        }
        $sram_pin disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $clock_net
    }
    if {!$tapped} {
        error "no tap lands the clock of $name $sram_clock_window_min to $sram_clock_window_max ns early"
    }
    incr index
}

# The builder leaves a few registers on long branch nets, where their
# clock pins see a slow edge. Each gets a buffer of its own beside it. A
# tree buffer at the end of a long branch gets one halfway along it.
sta::worst_slack_cmd max
set sink_buffers 0
set branch_buffers 0
foreach clock $scan_clocks {
    foreach net [clock_nets [[$block findBTerm $clock] getNet]] {
        set driver [output_of_net $net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match sram_clock_buffer_* [$inst getName]]} continue
            set pin [pin_of $iterm]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set box [$inst getBBox]
            set x [expr {[$box xMin] / double($dbu)}]
            set y [expr {[$box yMin] / double($dbu)}]
            if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
                if {$slew <= $clock_sink_slew} continue
                insert_buffer -buffer_cell $clock_sink_buffer -load_pins $pin -location [list $x $y] \
                    -buffer_name clock_sink_buffer_$sink_buffers -net_name clock_sink_$sink_buffers
                incr sink_buffers
            } elseif {$slew > $clock_branch_slew && $driver ne "NULL"} {
                lassign [location_of $driver] driver_x driver_y
                set x [expr {($x + $driver_x / double($dbu)) / 2.0}]
                set y [expr {($y + $driver_y / double($dbu)) / 2.0}]
                insert_buffer -buffer_cell $clock_split_buffer -load_pins $pin -location [list $x $y] \
                    -buffer_name clock_branch_buffer_$branch_buffers -net_name clock_branch_$branch_buffers
                incr branch_buffers
            }
        }
    }
}
estimate_parasitics -placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set report [open $report_dir/cts.txt w]
puts $report [format "core_clk mean register latency %.3f ns (slow corner, before repair)" $core_latency]
puts $report [join $tap_report "\n"]
puts $report "$split_buffers buffers split clock nets over the fanout limit"
puts $report "$sink_buffers registers and $branch_buffers tree buffers on long branch nets buffered"
puts $report "[llength [$block getInsts]] instances"
close $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $build_dir/cts.odb

# Scan stitching of lumihist by location
source flow/settings.tcl
read_views
read_db $build_dir/placed.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Port buffers and repair must see scan_en and scan_mode as live nets
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follows a clock pin back through buffers, inverters and clock gates to
# the port that drives it
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        set root [clock_root [$inst findITerm CLK]]
        if {$root ni $scan_clocks} {
            error "scan flop [$inst getName] is clocked from '$root', which has no chain"
        }
        dict lappend domain $root $inst
        lappend flops $inst
    }
}

# A synchronizer's first stage always shifts straight into the flop that
# samples it, so the pair stays together and no chain ends on the first
# stage
set follower [dict create]
foreach inst $flops {
    set name [$inst getName]
    set first 0
    foreach pattern $synchronizer_first_stages {
        if {[string match $pattern $name]} {
            set first 1
        }
    }
    if {!$first} continue
    set q_net [[$inst findITerm Q] getNet]
    set next ""
    foreach iterm [$q_net getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && $load in $flops} {
            set next $load
        }
    }
    if {$next eq ""} {
        error "synchronizer stage $name feeds no second stage"
    }
    dict set follower $inst $next
}
set followed [dict values $follower]

# Shift units, each a single flop or a first stage with its second
proc units_of {insts} {
    global follower followed
    set units {}
    foreach inst $insts {
        if {$inst in $followed} continue
        if {[dict exists $follower $inst]} {
            lappend units [list $inst [dict get $follower $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

proc unit_size {units} {
    set size 0
    foreach unit $units {
        incr size [llength $unit]
    }
    return $size
}

# Splits units into the given number of groups of equal flop count, by
# cutting the longer side of their bounding box each time
proc bisect {units count} {
    if {$count == 1} {
        return [list $units]
    }
    set xs {}
    set ys {}
    foreach unit $units {
        lassign [center [lindex $unit 0]] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set keyed {}
    foreach unit $units {
        lappend keyed [list [lindex [center [lindex $unit 0]] $axis] $unit]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set low_count [expr {$count / 2}]
    set target [expr {double([unit_size $units]) * $low_count / $count}]
    set low {}
    set high {}
    set size 0
    foreach pair $keyed {
        set unit [lindex $pair 1]
        if {$size + [llength $unit] / 2.0 <= $target} {
            lappend low $unit
            incr size [llength $unit]
        } else {
            lappend high $unit
        }
    }
    return [concat [bisect $low $low_count] [bisect $high [expr {$count - $low_count}]]]
}

# Orders a group's units by nearest neighbour, from the scan input pin
proc shift_order {units start} {
    set order {}
    set position $start
    while {[llength $units]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach unit $units {
            lassign [center [lindex $unit 0]] x y
            set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend order {*}$unit
        set position [center [lindex $unit end]]
    }
    return $order
}

proc pin_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains: core_clk in groups by location, numbered from west to east,
# then bx_clk and sc_clk with one chain each
set groups {}
foreach group [bisect [units_of [dict get $domain core_clk]] $core_chains] {
    set sum 0
    foreach unit $group {
        incr sum [lindex [center [lindex $unit 0]] 0]
    }
    lappend groups [list [expr {$sum / double([llength $group])}] $group]
}
set chains {}
foreach pair [lsort -real -index 0 $groups] {
    lappend chains [list core_clk [lindex $pair 1]]
}
lappend chains [list bx_clk [units_of [dict get $domain bx_clk]]]
lappend chains [list sc_clk [units_of [dict get $domain sc_clk]]]

# scan_out leaves the tie cell that held it low in the RTL
set tie_nets {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        lappend tie_nets $net
        $bterm disconnect
    }
}

# The tie cells and their nets are freed in a fixed order, because the
# database hands their slots to the port buffers added below, and the clock
# tree and the router take cells and nets in slot order. Sorting the handles
# themselves gave the heap's order, which moved with the environment.
set tie_nets [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tie_nets]
if {[llength $scan_tie_order]} {
    if {[lsort -integer $scan_tie_order] ne [lsearch -all $tie_nets *]} {
        error "scan_tie_order names [llength $scan_tie_order] tie nets, the design has [llength $tie_nets]"
    }
    set tie_nets [lmap index $scan_tie_order {lindex $tie_nets $index}]
}
foreach net $tie_nets {
    if {[llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq [lindex $tie_low 0]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# Stitching
set order_file [open $report_dir/scan_chains.txt w]
puts $order_file "# chain clock position register (position 0 is next to scan_in, names as in the netlist, unescaped)"
set summary {}
set chain 0
foreach entry $chains {
    lassign $entry clock units
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set order [shift_order $units [pin_center $scan_in]]
    set position 0
    foreach inst $order {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $q connect $previous
        }
        puts $order_file "$chain $clock $position [string map {\\ {}} [$inst getName]]"
        incr position
    }
    $scan_out connect $previous
    lappend summary "chain $chain $clock [llength $order] flops, ends on [[lindex $order end] getName]"
    incr chain
}
close $order_file

# Every port that switches gets a buffer. The clocks get theirs from the
# tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement
check_placement -verbose
global_connect

set report [open $report_dir/scan.txt w]
puts $report [join $summary "\n"]
puts $report "[llength $flops] scan flops, [llength [$block getInsts]] instances"
close $report

write_db $build_dir/scanned.odb

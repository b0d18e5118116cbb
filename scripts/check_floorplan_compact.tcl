# Floorplan and scan targets of lumihist_compact, held on the placed
# database with its spare clusters
source flow/settings.tcl
source flow/compact/settings.tcl

set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/spares.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/floorplan.odb"}]

# Targets of the plan
set plan_utilization 0.70
set plan_placement_growth 0.10
set plan_die_area 3700000.0
set plan_channel 180.0
set plan_spine 40.0
set plan_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set plan_pin_layers {Metal2 Metal3 Metal4 Metal5}
set plan_supply_pin_layers {TopMetal1}
set plan_supply_ports {VDD! VDD VDDARRAY! VDD VSS! VSS}

source scripts/floorplan_procs.tcl

proc rectangle {polygon} {
    set points [polygon_points $polygon]
    if {[llength $points] != 4} {
        fail "outline has [llength $points] corners, a rectangle has 4"
    }
    set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
    if {[llength $xs] != 2 || [llength $ys] != 2} {
        fail "outline is not a rectangle"
    }
    return [list {*}$xs {*}$ys]
}

proc area_um2 {box} {
    lassign $box x0 y0 x1 y1
    return [expr {double($x1 - $x0) * ($y1 - $y0) / ($::dbu * $::dbu)}]
}

proc spare_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    return $area
}

open_databases $placed_db $floorplan_db
set core [box_of [$block getCoreArea]]

check outline {
    lassign [rectangle [$block getDieAreaPolygon]] x0 x1 y0 y1
    set die [list $x0 $y0 $x1 $y1]
    lassign [rectangle [$floorplan_block getDieAreaPolygon]] fx0 fx1 fy0 fy1
    if {$die ne [list $fx0 $fy0 $fx1 $fy1] || $core ne [box_of [$floorplan_block getCoreArea]]} {
        fail "outline differs from the floorplan's"
    }
    set die_area [area_um2 $die]
    if {$die_area > $plan_die_area} {
        fail [format "die of %.0f um2, planned at most %.0f" $die_area $plan_die_area]
    }
    lassign $core cx0 cy0 cx1 cy1
    set site [expr {round($site_width * $dbu)}]
    set row [expr {round($row_height * $dbu)}]
    foreach inset [list [expr {$cx0 - $x0}] [expr {$x1 - $cx1}]] {
        if {$inset <= 0 || $inset % $site} {
            fail "core inset of [um $inset] um from the east or west edge is not whole sites"
        }
    }
    foreach inset [list [expr {$cy0 - $y0}] [expr {$y1 - $cy1}]] {
        if {$inset <= 0 || $inset % $row} {
            fail "core inset of [um $inset] um from the south or north edge is not whole rows"
        }
    }
    format "die %.2f x %.2f um, %.0f um2, core inset by whole sites and rows" \
        [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] $die_area
}

check utilization {
    set core_area [area_um2 [box_of [$floorplan_block getCoreArea]]]
    set spares [spare_area $block]
    if {$spares <= 0} {
        fail "the placed database has no spare cells"
    }
    set at_floorplan [expr {([tcl::mathop::+ {*}[cell_and_macro_area $floorplan_block]] + $spares) / $core_area}]
    set at_placement [expr {[tcl::mathop::+ {*}[cell_and_macro_area $block]] / [area_um2 $core]}]
    set message [format "%.1f%% at floorplan with %.0f um2 of spares, %.1f%% placed, on a core of %.3f mm2" \
        [expr {100 * $at_floorplan}] $spares [expr {100 * $at_placement}] [expr {$core_area / 1e6}]]
    if {$at_floorplan < $plan_utilization} {
        fail "$message: planned at least [expr {100 * $plan_utilization}]%"
    }
    if {$at_placement > $plan_utilization + $plan_placement_growth} {
        fail "$message: placement grew by more than [expr {100 * $plan_placement_growth}] points"
    }
    if {abs($target_utilization - $plan_utilization) > 1e-6} {
        fail "$message: the flow's target is $target_utilization"
    }
    set message
}

check keep-outs {
    set halo [expr {round($macro_halo * $dbu)}]
    if {$halo <= 0} {
        fail "the flow sets no macro halo"
    }
    set halos [lmap inst $macros {bloat [box_of [$inst getBBox]] $halo}]
    lassign $core cx0 cy0 cx1 cy1
    set cells 0
    set outside {}
    set in_halo {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        incr cells
        if {![$inst isPlaced]} {
            fail "[$inst getName] is not placed"
        }
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
            lappend outside [$inst getName]
        }
        foreach halo_box $halos {
            if {[overlaps [list $x0 $y0 $x1 $y1] $halo_box]} {
                lappend in_halo [$inst getName]
                break
            }
        }
    }
    foreach row [$block getRows] {
        set box [box_of [$row getBBox]]
        foreach halo_box $halos {
            if {[overlaps $box $halo_box]} {
                fail "row [$row getName] runs under a macro halo"
            }
        }
    }
    if {[llength $outside] || [llength $in_halo]} {
        fail "[llength $outside] cells outside the core (e.g. [lindex $outside 0]),\
            [llength $in_halo] in macro halos (e.g. [lindex $in_halo 0])"
    }
    format "%d cells inside the core, none within %.1f um of a macro" $cells $macro_halo
}

check macro-orientation {
    if {[llength $macros] != 8} {
        fail "[llength $macros] macros, planned eight"
    }
    lassign $core cx0 cy0 cx1 cy1
    foreach inst $macros {
        if {![regexp {^u_(c|r)mem_([01])([01])\.} [$inst getName] -> kind row column]} {
            fail "macro [$inst getName] is not a planned counter or result memory"
        }
        set expected [expr {$row == 0 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $expected} {
            fail "[$inst getName] is [$inst getOrient], planned $expected"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "[$inst getName] is not fixed"
        }
        set at($kind,$row,$column) [box_of [$inst getBBox]]
    }
    foreach kind {c r} {
        foreach row {0 1} {
            set spine [um [expr {[lindex $at($kind,$row,1) 0] - [lindex $at($kind,$row,0) 2]}]]
            if {$spine < $plan_spine - 0.5} {
                fail "[format %.1f $spine] um between the columns of the $kind sandwich"
            }
            if {[lindex $at($kind,$row,0) 1] != [lindex $at($kind,$row,1) 1]} {
                fail "row $row of the $kind sandwich is not level"
            }
        }
        set channel [um [expr {[lindex $at($kind,0,0) 1] - [lindex $at($kind,1,0) 3]}]]
        if {abs($channel - $plan_channel) > 0.1 * $plan_channel} {
            fail "[format %.1f $channel] um channel in the $kind sandwich, planned about $plan_channel"
        }
        set channels($kind) $channel
    }

    # Counters on top, meeting the results at their pinless edges, and the
    # stack against the core's east edge
    set gap [um [expr {[lindex $at(c,1,0) 1] - [lindex $at(r,0,0) 3]}]]
    if {$gap < 2.0 * $macro_halo - 0.01 || $gap > 2.0 * $macro_halo + 2.0 * $row_height} {
        fail [format "%.1f um between the counter and result sandwiches, planned two halos" $gap]
    }
    foreach key [array names at] {
        set east [um [expr {$cx1 - [lindex $at($key) 2]}]]
        if {[string match *,1 $key] && ($east < $macro_halo - 0.05 || $east > $macro_halo + $site_width)} {
            fail [format "the stack stands %.2f um from the core's east edge, planned one halo" $east]
        }
    }
    set column [um [expr {[lindex $at(c,0,0) 0] - $cx0}]]
    format "counters above results, %.1f um apart; top rows R0, bottom rows MX, channels of %.1f and %.1f um;\
        logic column %.1f um" $gap $channels(c) $channels(r) [expr {$column - $macro_halo}]
}

check pin-sides {
    lassign [rectangle [$block getDieAreaPolygon]] x0 x1 y0 y1
    set column_east [tcl::mathfunc::min {*}[lmap inst $macros {lindex [box_of [$inst getBBox]] 0}]]
    set result_top [tcl::mathfunc::min {*}[lmap inst $macros {
        expr {[string match u_rmem_0* [$inst getName]] ? [lindex [box_of [$inst getBBox]] 1] : 1e12}}]]
    set result_bottom [tcl::mathfunc::max {*}[lmap inst $macros {
        expr {[string match u_rmem_1* [$inst getName]] ? [lindex [box_of [$inst getBBox]] 3] : -1e12}}]]
    set sides {west {hit_* bx_clk bx_rst_n} south {reg_* core_clk core_rst_n sc_clk sc_rst_n scan_*} east {res_*}}
    set counts {west 0 south 0 east 0}
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[[$term getNet] getSigType] in {POWER GROUND}} continue
        set side ""
        dict for {edge patterns} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set side $edge
                }
            }
        }
        if {$side eq ""} {
            fail "port $name has no planned edge"
        }
        set pins [$term getBPins]
        if {[llength $pins] != 1} {
            fail "port $name has [llength $pins] pins"
        }
        if {[[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            fail "port $name is not placed"
        }
        lassign [box_of [lindex [[lindex $pins 0] getBoxes] 0]] px0 py0 px1 py1
        switch $side {
            west {
                set on_edge [expr {$px0 == $x0 && $py0 >= $y0 && $py1 <= $y1}]
                set in_window 1
            }
            south {
                set on_edge [expr {$py0 == $y0 && $px0 >= $x0 && $px1 <= $x1}]
                set in_window [expr {$px1 <= $column_east}]
            }
            east {
                set on_edge [expr {$px1 == $x1 && $py0 >= $y0 && $py1 <= $y1}]
                set in_window [expr {$py0 >= $result_bottom && $py1 <= $result_top}]
            }
        }
        if {!$on_edge} {
            fail "port $name is not on the $side edge"
        }
        if {!$in_window} {
            fail "port $name lies beside the macros on the $side edge"
        }
        dict incr counts $side
    }
    format "%d west, %d south under the logic column, %d east across the result channel" \
        [dict get $counts west] [dict get $counts south] [dict get $counts east]
}

# Chains traced from each scan input through buffers and inverters, flop
# to flop by the scan data input, to the scan output of the same number.
# The search from a net ends at the first scan data input or the chain's
# scan output, and fails where two flops would follow.
proc next_in_chain {net output} {
    set frontier [list $net]
    for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
        set found {}
        set next {}
        foreach net $frontier {
            if {$output in [$net getBTerms]} {
                lappend found end
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    lappend found $inst
                } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv)_} $master]} {
                    set out [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
                    if {[$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        if {[llength $found] > 1} {
            fail "two successors in a chain after [[lindex $frontier 0] getName]"
        }
        if {[llength $found] == 1} {
            return [lindex $found 0]
        }
        set frontier $next
    }
    return ""
}

check chains {
    set chained {}
    set lengths {}
    for {set chain 0} {$chain < 10} {incr chain} {
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        if {$input eq "NULL" || $output eq "NULL"} {
            fail "no scan port pair $chain"
        }
        set net [$input getNet]
        set flops 0
        while {1} {
            set successor [next_in_chain $net $output]
            if {$successor eq "end"} break
            if {$successor eq ""} {
                fail "chain $chain ends after $flops flops without reaching scan_out\[$chain\]"
            }
            if {[dict exists $chained [$successor getName]]} {
                fail "[$successor getName] is twice on the chains"
            }
            dict set chained [$successor getName] $chain
            incr flops
            set net [[$successor findITerm Q] getNet]
        }
        lappend lengths $flops
    }
    set unchained {}
    set spares 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set name [$inst getName]
        if {[string match spare_* $name]} {
            incr spares
            set enable [[$inst findITerm SCE] getNet]
            if {[dict exists $chained $name] || $enable eq "NULL" || ![string match spare_*_low* [$enable getName]]} {
                fail "spare flop $name is on a chain or its scan enable is not tied low"
            }
        } elseif {![dict exists $chained $name]} {
            lappend unchained $name
        }
    }
    if {[llength $unchained]} {
        fail "[llength $unchained] scan flops on no chain, e.g. [lindex $unchained 0]"
    }
    set core_lengths [lrange $lengths 0 7]
    if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
        fail "the eight core_clk chains are not balanced: $core_lengths"
    }
    format "ten chains of %s flops, %d spare flops off the chains" [join $lengths /] $spares
}

source scripts/floorplan_shared_checks.tcl

if {$failures} {
    puts "check_floorplan_compact: $failures failed"
    exit 1
}
puts "check_floorplan_compact: all passed"

# Floorplan and scan targets of lumihist, held on the placed database
source flow/settings.tcl

set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/placed.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/floorplan.odb"}]

# Targets of the plan
set plan_utilization 0.52
set plan_utilization_tolerance 0.01
set plan_placement_growth 0.10
set plan_notch_width 0.3333
set plan_notch_height 0.40
set plan_channel 180.0
set plan_spine 40.0
set plan_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set plan_pin_layers {Metal2 Metal3 Metal4 Metal5}
set plan_supply_pin_layers {TopMetal1}
set plan_supply_ports {VDD! VDD VDDARRAY! VDD VSS! VSS}

source scripts/floorplan_procs.tcl

# Reads an L outline as {x0 y0 x1 y1 xn yn area}, where (xn, yn) is the
# corner of the notch, which must be the box's north-east corner
proc l_shape {polygon} {
    set points [polygon_points $polygon]
    if {[llength $points] != 6} {
        fail "outline has [llength $points] corners, an L has 6"
    }
    set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
    if {[llength $xs] != 3 || [llength $ys] != 3} {
        fail "outline is not an L"
    }
    lassign $xs x0 xn x1
    lassign $ys y0 yn y1
    foreach corner [list [list $x1 $y1] [list $xn $yn]] expected {0 1} {
        if {($corner in $points) != $expected} {
            fail "outline's missing corner is not the north-east one"
        }
    }
    set area [expr {(double($x1 - $x0) * ($y1 - $y0) - double($x1 - $xn) * ($y1 - $yn)) / ($::dbu * $::dbu)}]
    return [list $x0 $y0 $x1 $y1 $xn $yn $area]
}

# The core L is the core's box without the notch, inset from the die's
# notch by the core's east and north margins
proc core_shape {block} {
    lassign [l_shape [$block getDieAreaPolygon]] x0 y0 x1 y1 xn yn
    set core [$block getCoreArea]
    lassign [box_of $core] cx0 cy0 cx1 cy1
    set cxn [expr {$xn - ($x1 - $cx1)}]
    set cyn [expr {$yn - ($y1 - $cy1)}]
    set area [expr {(double($cx1 - $cx0) * ($cy1 - $cy0) - double($cx1 - $cxn) * ($cy1 - $cyn)) / ($::dbu * $::dbu)}]
    return [list $cx0 $cy0 $cx1 $cy1 $cxn $cyn $area]
}

proc inside_l {box shape} {
    lassign $box bx0 by0 bx1 by1
    lassign $shape x0 y0 x1 y1 xn yn
    if {$bx0 < $x0 || $by0 < $y0 || $bx1 > $x1 || $by1 > $y1} {
        return 0
    }
    return [expr {![overlaps $box [list $xn $yn $x1 $y1]]}]
}

open_databases $placed_db $floorplan_db

check outline {
    set die [l_shape [$block getDieAreaPolygon]]
    set core [core_shape $block]
    lassign $die x0 y0 x1 y1 xn yn
    set width [um [expr {$x1 - $x0}]]
    set height [um [expr {$y1 - $y0}]]
    set notch_width [expr {[um [expr {$x1 - $xn}]] / $width}]
    set notch_height [expr {[um [expr {$y1 - $yn}]] / $height}]
    if {abs($notch_width - $plan_notch_width) > 0.005 || abs($notch_height - $plan_notch_height) > 0.005} {
        fail [format "notch is %.3f W x %.3f H, planned %.3f x %.2f" $notch_width $notch_height \
            $plan_notch_width $plan_notch_height]
    }
    if {$die ne [l_shape [$floorplan_block getDieAreaPolygon]]} {
        fail "outline differs from the floorplan's"
    }
    foreach inner [lrange $core 0 5] outer [lrange $die 0 5] side {1 1 -1 -1 -1 -1} {
        if {$side * ($inner - $outer) < 0} {
            fail "core L is not inside the die L"
        }
    }
    format "die %.2f x %.2f um, notch %.2f x %.2f um" $width $height \
        [um [expr {$x1 - $xn}]] [um [expr {$y1 - $yn}]]
}

check utilization {
    set core_area [lindex [core_shape $floorplan_block] 6]
    set at_floorplan [expr {[tcl::mathop::+ {*}[cell_and_macro_area $floorplan_block]] / $core_area}]
    set at_placement [expr {[tcl::mathop::+ {*}[cell_and_macro_area $block]] / [lindex [core_shape $block] 6]}]
    set message [format "%.1f%% at floorplan, %.1f%% placed, on an L core of %.3f mm2" \
        [expr {100 * $at_floorplan}] [expr {100 * $at_placement}] [expr {$core_area / 1e6}]]
    if {abs($at_floorplan - $plan_utilization) > $plan_utilization_tolerance} {
        fail "$message: floorplan target [expr {100 * $plan_utilization}]%"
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
    set core [core_shape $block]
    set halo [expr {round($macro_halo * $dbu)}]
    if {$halo <= 0} {
        fail "the flow sets no macro halo"
    }
    set halos [lmap inst $macros {bloat [box_of [$inst getBBox]] $halo}]
    set cells 0
    set outside {}
    set in_halo {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        incr cells
        if {![$inst isPlaced]} {
            fail "[$inst getName] is not placed"
        }
        set box [box_of [$inst getBBox]]
        if {![inside_l $box $core]} {
            lappend outside [$inst getName]
        }
        foreach halo_box $halos {
            if {[overlaps $box $halo_box]} {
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
        fail "[llength $outside] cells outside the core L (e.g. [lindex $outside 0]),\
            [llength $in_halo] in macro halos (e.g. [lindex $in_halo 0])"
    }
    format "%d cells inside the core L, none within %.1f um of a macro" $cells $macro_halo
}

check notch {
    lassign [l_shape [$block getDieAreaPolygon]] x0 y0 x1 y1 xn yn
    set notch [list $xn $yn $x1 $y1]
    set found {}
    foreach inst [$block getInsts] {
        if {[overlaps [box_of [$inst getBBox]] $notch]} {
            lappend found "instance [$inst getName]"
        }
    }
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                if {[overlaps [box_of $shape] $notch]} {
                    lappend found "pin [$term getName]"
                }
            }
        }
    }
    set wires 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[overlaps [box_of $shape] $notch]} {
                    lappend found "supply wire of [$net getName]"
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr wires
            set wire_box [$wire getBBox]
            if {$wire_box ne "NULL" && [overlaps [box_of $wire_box] $notch]} {
                lappend found "wire of [$net getName]"
            }
        }
    }
    if {[llength $found]} {
        fail "[llength $found] objects in the notch, e.g. [lindex $found 0]"
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[$shape xMin] <= $xn && [$shape yMin] <= $yn && [$shape xMax] >= $x1 && [$shape yMax] >= $y1} {
            lappend blocked [[$shape getTechLayer] getName]
        }
    }
    set blocked [lsort -unique $blocked]
    set open {}
    foreach layer_name $all_layers {
        if {$layer_name ni $blocked} {
            lappend open $layer_name
        }
    }
    set placement_blocked 0
    foreach blockage [$block getBlockages] {
        set shape [$blockage getBBox]
        if {[$shape xMin] <= $xn && [$shape yMin] <= $yn && [$shape xMax] >= $x1 && [$shape yMax] >= $y1} {
            set placement_blocked 1
        }
    }
    if {[llength $open] || !$placement_blocked} {
        fail "notch is not blocked on [expr {$placement_blocked ? $open : [concat placement $open]}]"
    }
    format "empty, blocked for placement and on %d layers (%d routed nets checked)" [llength $blocked] $wires
}

check pin-sides {
    lassign [l_shape [$block getDieAreaPolygon]] x0 y0 x1 y1 xn yn
    set sides {west {hit_* bx_clk bx_rst_n} south {reg_* core_clk core_rst_n sc_clk sc_rst_n scan_*}
        floor {res_*}}
    set counts {west 0 south 0 floor 0}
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
        set shape [lindex [[lindex $pins 0] getBoxes] 0]
        set on_edge [switch $side {
            west {expr {[$shape xMin] == $x0 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1}}
            south {expr {[$shape yMin] == $y0 && [$shape xMin] >= $x0 && [$shape xMax] <= $x1}}
            floor {expr {[$shape yMax] == $yn && [$shape xMin] >= $xn && [$shape xMax] <= $x1}}
        }]
        if {[[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            fail "port $name is not placed"
        }
        if {!$on_edge} {
            fail "port $name is not on the $side edge"
        }
        dict incr counts $side
    }
    format "%d west, %d south, %d on the notch floor" [dict get $counts west] [dict get $counts south] \
        [dict get $counts floor]
}

check macro-orientation {
    if {[llength $macros] != 8} {
        fail "[llength $macros] macros, planned eight"
    }
    lassign [core_shape $block] core_x0 core_y0 core_x1 core_y1 core_xn core_yn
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
                fail "[format %.1f $spine] um between the columns of the ${kind} sandwich"
            }
            if {[lindex $at($kind,$row,0) 1] != [lindex $at($kind,$row,1) 1]} {
                fail "row $row of the ${kind} sandwich is not level"
            }
        }
        set channel [um [expr {[lindex $at($kind,0,0) 1] - [lindex $at($kind,1,0) 3]}]]
        if {abs($channel - $plan_channel) > 0.1 * $plan_channel} {
            fail "[format %.1f $channel] um channel in the ${kind} sandwich, planned about $plan_channel"
        }
        set channels($kind) $channel
    }
    if {[lindex $at(c,0,1) 2] > $core_xn || [lindex $at(c,1,0) 1] < [lindex $at(r,0,0) 3]} {
        fail "the counter sandwich is not in the upper leg, above the results"
    }
    if {[lindex $at(r,0,0) 3] > $core_yn || [lindex $at(r,0,1) 2] < $core_xn} {
        fail "the result sandwich is not under the notch floor"
    }
    format "top rows R0, bottom rows MX, pins facing channels of %.1f and %.1f um" $channels(c) $channels(r)
}

source scripts/floorplan_shared_checks.tcl

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"

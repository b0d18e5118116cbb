# Procedures of the floorplan checks

set failures 0

proc report {status name message} {
    puts [format "%-4s %-22s %s" $status $name $message]
    if {$status ne "PASS"} {
        incr ::failures
    }
}

# Runs one check. Its body returns a message, and fails by an error whose
# text starts with FAIL. Any other error means the check could not measure.
proc check {name body} {
    if {[catch {uplevel 1 $body} result]} {
        if {[string match "FAIL *" $result]} {
            report FAIL $name [string range $result 5 end]
        } else {
            report FAIL $name "could not measure: $result"
        }
    } else {
        report PASS $name $result
    }
}

proc fail {message} {
    error "FAIL $message"
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_of {object} {
    return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc bloat {box margin} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc polygon_points {polygon} {
    set points {}
    set vector [$polygon getPoints]
    for {set i 0} {$i < [$vector size]} {incr i} {
        set point [$vector get $i]
        set pair [list [$point x] [$point y]]
        if {$pair ni $points} {
            lappend points $pair
        }
    }
    return $points
}

proc cell_and_macro_area {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# The placed database as the current block, and the floorplan's beside it
proc open_databases {placed_db floorplan_db} {
    global database block tech dbu floorplan floorplan_block macros
    set database [ord::get_db]
    if {[catch {read_db $placed_db} message]} {
        report FAIL database "cannot read $placed_db: $message"
        exit 1
    }
    set block [ord::get_db_block]
    set tech [$database getTech]
    set dbu [$block getDbUnitsPerMicron]
    set floorplan [odb::dbDatabase_create]
    if {[catch {odb::read_db $floorplan $floorplan_db} message]} {
        report FAIL database "cannot read $floorplan_db: $message"
        exit 1
    }
    set floorplan_block [[$floorplan getChip] getBlock]

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
}

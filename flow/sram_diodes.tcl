# Antenna diodes beside the SRAM inputs
#
# check_antennas reads an SRAM input as its LEF gate area alone, but in the
# GDS the macro's own Metal1 and Metal2 to that gate take up to about 40% of
# the ratio. A route that reaches the pin on Metal2 and joins its driver only
# on a higher layer can then break the rule unseen. Every input that a logic
# cell drives therefore gets a diode in the row beside its pin, which the
# router joins to the pin on Metal2. Inputs tied to a constant are left
# alone: each has a tie cell of its own beside it (repair_tie_fanout in the
# placement stage), and that cell's output protects the pin as a diode does.

# Each diode goes in the nearest row outside the macro's halo, at the site
# that puts the diode's input under the pin's x, so that a straight Metal2
# wire joins the two. With mode "firm" the diode takes that site and the
# caller moves the cells there aside, and a site already given to a diode of
# the same call sends it one row further out. With mode "free", for a layout
# whose cells stay where they are, it takes the nearest free site. Each diode
# is tagged with its pin (property sram_pin). When a repair puts a buffer in
# front of the pin, the tagged diode stays at its site and moves to the
# pin's new net. Returns the diodes added or moved to another net, whose nets
# the caller routes again.

proc place_sram_diodes {block {mode free}} {
    global antenna_cell macro_halo
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $antenna_cell]
    set halo [expr {round($macro_halo * $dbu)}]
    # The diode's input spans 0.38 to 1.05 um of its width
    set pin_offset [expr {round(0.70 * $dbu)}]
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        list [[$row getBBox] yMin] [[$row getBBox] yMax] $row
    }]]
    set row_bottom [lindex $rows 0 0]
    set row_height [expr {[lindex $rows 0 1] - $row_bottom}]

    # Sites in use, by row: every placed cell's in mode free
    set taken [dict create]
    if {$mode eq "free"} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            set first [expr {int(([$box yMin] - $row_bottom) / $row_height)}]
            set last [expr {int(([$box yMax] - 1 - $row_bottom) / $row_height)}]
            for {set index $first} {$index <= $last} {incr index} {
                dict lappend taken $index [list [$box xMin] [$box xMax]]
            }
        }
    }

    # The tagged diodes, by pin
    set tagged [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $antenna_cell} continue
        set tag [odb::dbStringProperty_find $inst sram_pin]
        if {$tag ne "NULL"} {
            dict set tagged [$tag getValue] $inst
        }
    }

    set added {}
    set moved {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} continue
            if {[$net getSigType] ni {SIGNAL CLOCK}} continue
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [$iterm getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

            set tied 0
            foreach other [$net getITerms] {
                if {[$other getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {$tied} continue
            if {[dict exists $tagged $pin_name]} {
                set diode [dict get $tagged $pin_name]
                set input [$diode findITerm A]
                if {[$input getNet] ne $net} {
                    $input disconnect
                    $input connect $net
                    lappend moved $diode
                }
                continue
            }

            # Rows outward from the pin edge: below a south edge, above a north one
            set south [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
            set outward {}
            foreach entry $rows {
                lassign $entry bottom top
                if {$south && $top <= [$box yMin] - $halo} {
                    set outward [linsert $outward 0 $entry]
                } elseif {!$south && $bottom >= [$box yMax] + $halo} {
                    lappend outward $entry
                }
            }

            # The free site nearest to the pin, over six rows and 60 sites
            # either way (mode free), or the wanted site in the first row
            # that has it (mode firm)
            set limit [expr {$mode eq "firm" ? 0 : 60}]
            set width [$master getWidth]
            set best {}
            set best_cost {}
            foreach entry [lrange $outward 0 5] {
                lassign $entry bottom top row
                set origin_x [lindex [$row getOrigin] 0]
                set step [$row getSpacing]
                set index [expr {($bottom - $row_bottom) / $row_height}]
                set wanted [expr {round(double($pin_x - $pin_offset - $origin_x) / $step)}]
                set intervals [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
                set found 0
                for {set distance 0} {$distance <= $limit && !$found} {incr distance} {
                    foreach shift [lsort -unique [list $distance [expr {-$distance}]]] {
                        set site [expr {$wanted + $shift}]
                        if {$site < 0 || $site + $width / $step > [$row getSiteCount]} continue
                        set x0 [expr {$origin_x + $site * $step}]
                        set x1 [expr {$x0 + $width}]
                        set free 1
                        foreach interval $intervals {
                            if {[lindex $interval 0] < $x1 && [lindex $interval 1] > $x0} {
                                set free 0
                                break
                            }
                        }
                        if {!$free} continue
                        set cost [expr {$distance * $step + abs($bottom - $pin_y)}]
                        if {$best_cost eq "" || $cost < $best_cost} {
                            set best [list $row $x0 $x1 $bottom $index]
                            set best_cost $cost
                        }
                        set found 1
                        break
                    }
                }
                if {$mode eq "firm" && $found} break
            }
            if {$best eq ""} {
                error "no free site beside $pin_name for its diode"
            }
            lassign $best row x0 x1 bottom index
            dict lappend taken $index [list $x0 $x1]

            set number [llength $added]
            while {[$block findInst sram_diode_$number] ne "NULL"} {
                incr number
            }
            set diode [odb::dbInst_create $block $master sram_diode_$number]
            [$diode findITerm A] connect $net
            odb::dbStringProperty_create $diode sram_pin $pin_name
            $diode setOrient [$row getOrient]
            $diode setLocation $x0 $bottom
            $diode setPlacementStatus PLACED
            lappend added $diode
        }
    }
    puts "[llength $added] diodes placed beside SRAM inputs, [llength $moved] moved to the pin's new net"
    return [concat $added $moved]
}

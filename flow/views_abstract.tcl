# LEF abstract of a finished database, with its L outline on OVERLAP
source flow/settings.tcl
set view_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)

read_views slow
read_db $view_db/final.odb

set lef $view_dir/lumihist.lef
set raw $view_dir/lumihist_abstract.lef
write_abstract_lef $raw

# Microns as the LEF writer gives them, without trailing zeros
proc microns {value} {
    string trimright [string trimright [format %.4f $value] 0] .
}

# Die outline in microns, without the closing point
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [microns [expr {[$point getX] / double($dbu)}]] [microns [expr {[$point getY] / double($dbu)}]]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
    set outline [lrange $outline 0 end-2]
}

# Point in polygon, by counting crossings
proc inside {polygon x y} {
    set count [expr {[llength $polygon] / 2}]
    set in 0
    for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
        lassign [lrange $polygon [expr {2 * $i}] [expr {2 * $i + 1}]] xi yi
        lassign [lrange $polygon [expr {2 * $j}] [expr {2 * $j + 1}]] xj yj
        if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / ($yj - $yi) + $xi} {
            set in [expr {!$in}]
        }
    }
    return $in
}

# Cells of the grid spanned by the outline's coordinates that lie outside it
set xs {}
set ys {}
foreach {x y} $outline {
    lappend xs $x
    lappend ys $y
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
set outside {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr {$j + 1}]]
        if {![inside $outline [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]} {
            lappend outside [list $x0 $y0 $x1 $y1]
        }
    }
}

# The parts of a rectangle inside the outline, one for each grid cell it
# covers there, and the count of cells it covers outside
proc clip {rect outside xs ys} {
    lassign $rect rx0 ry0 rx1 ry1
    set parts {}
    set out 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [expr {max($rx0, [lindex $xs $i])}]
        set x1 [expr {min($rx1, [lindex $xs [expr {$i + 1}]])}]
        if {$x1 <= $x0} continue
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [expr {max($ry0, [lindex $ys $j])}]
            set y1 [expr {min($ry1, [lindex $ys [expr {$j + 1}]])}]
            if {$y1 <= $y0} continue
            set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
            if {$cell in $outside} {
                incr out
            } else {
                lappend parts [list $x0 $y0 $x1 $y1]
            }
        }
    }
    list $parts $out
}

# write_abstract_lef gives the box as SIZE and covers the notch with
# obstructions on every layer, some of them merged with the block's own
# shapes along the notch edges. The post-step puts the L on OVERLAP and
# clips the obstructions to it, since they would keep the integrating
# design's wires out of an area that the block does not use. A pin beyond
# the outline stops the run.
set source [open $raw]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source

set kept {}
set section ""
set layer ""
set clipped 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$section eq "" && $first eq "PIN"} {
        set section pin
    } elseif {$section eq "pin" && $first eq "END" && [lindex $words 1] ne ""} {
        set section ""
    } elseif {$section eq "" && $first eq "OBS"} {
        set section obs
        set obstructions {}
        continue
    } elseif {$section eq "obs" && $first eq "END"} {
        lappend kept "  OBS" "    LAYER OVERLAP ;" "      POLYGON  [join $outline] ;"
        foreach {name rects} $obstructions {
            if {[llength $rects]} {
                lappend kept "    LAYER $name ;" {*}$rects
            }
        }
        lappend kept $line
        set section ""
        continue
    }
    if {$first eq "LAYER"} {
        set layer [lindex $words 1]
        if {$section eq "obs" && ![dict exists $obstructions $layer]} {
            dict set obstructions $layer {}
        }
    }
    if {$first eq "POLYGON" && $section ne ""} {
        error "views_abstract: polygon in $raw, which the post-step does not read: $line"
    }
    if {$first eq "RECT" && $section ne ""} {
        lassign [clip [lrange $words 1 4] $outside $xs $ys] parts out
        if {$out && $section eq "pin"} {
            error "views_abstract: pin shape on $layer beyond the die outline: $line"
        }
        if {$section eq "obs"} {
            if {$out} {
                incr clipped
                foreach part $parts {
                    dict lappend obstructions $layer "     RECT  [join [lmap value $part {microns $value}]] ;"
                }
            } else {
                dict lappend obstructions $layer $line
            }
            continue
        }
    }
    if {$section eq "obs"} continue
    lappend kept $line
}

if {[lsearch -exact $kept "    LAYER OVERLAP ;"] < 0} {
    error "views_abstract: $raw has no OBS section to take the outline"
}

set target [open $lef w]
puts $target [join $kept "\n"]
close $target
file delete $raw
puts "views_abstract: outline {$outline}, $clipped obstructions clipped to it"

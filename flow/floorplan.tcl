# Floorplan of lumihist
source flow/settings.tcl
read_views
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline from the target utilization on the L, at a fixed aspect ratio, for
# the cell area of the RTL freeze.
# The core is the die inset by a whole number of sites and rows, and the
# notch corner sits on that grid too, so rows end cleanly at the notch.
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin $row_height]
set notch_share [expr {$notch_width_share * $notch_height_share}]
set needed [expr {($outline_cell_area + $macro_area) / $target_utilization}]
set a [expr {$aspect_ratio * (1.0 - $notch_share)}]
set b [expr {-2.0 * ($margin_x + $aspect_ratio * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $needed}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set width [expr {$aspect_ratio * $height}]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + [snap [expr {$width - 2.0 * $margin_x}] $site_width]}]
set core_y1 [expr {$core_y0 + [snap [expr {$height - 2.0 * $margin_y}] $row_height]}]
set die_width [expr {$core_x1 + $margin_x}]
set die_height [expr {$core_y1 + $margin_y}]
set core_notch_x [expr {$core_x0 + [snap [expr {(1.0 - $notch_width_share) * $die_width - 2.0 * $margin_x}] $site_width]}]
set core_notch_y [expr {$core_y0 + [snap [expr {(1.0 - $notch_height_share) * $die_height - 2.0 * $margin_y}] $row_height]}]
set notch_x [expr {$core_notch_x + $margin_x}]
set notch_y [expr {$core_notch_y + $margin_y}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_notch_y $core_notch_x $core_notch_y \
        $core_notch_x $core_y1 $core_x0 $core_y1]

# Tracks on the cells' grid for Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

# Macro sandwiches. A macro named u_Xmem_RC sits in row R (0 on top, in R0,
# with its pins facing down, 1 below it, mirrored, with its pins facing up)
# and column C. Counters take the north-west corner of the upper leg, and
# results the south-east, under the notch floor.
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set row_pitch [snap_down [expr {$macro_height + $macro_channel}] 0.0 $row_height]
set column_pitch [snap_down [expr {$macro_width + $macro_spine}] 0.0 $site_width]
set group_width [expr {$column_pitch + $macro_width}]
set group_height [expr {$row_pitch + $macro_height}]

set counter_x [snap_down [expr {$core_x0 + $counter_west_margin}] 0.0 $site_width]
set counter_y [snap_down [expr {$core_y1 - $group_height}] $core_y0 $row_height]
set result_x [snap_down [expr {$core_x1 - $result_east_corridor - $group_width}] 0.0 $site_width]
set result_y [snap_down [expr {$core_notch_y - $result_notch_clearance - $group_height}] $core_y0 $row_height]

if {$counter_x + $group_width + $macro_halo > $core_notch_x} {
    error "the counter macros reach into the notch: widen the outline"
}
if {$result_x - $macro_halo < $core_x0 || $result_y - $macro_halo < $core_y0} {
    error "the result macros leave the core: enlarge the outline"
}
if {$result_y + $group_height + 2.0 * $macro_halo > $counter_y && $result_x < $counter_x + $group_width} {
    error "the result and counter macros overlap: raise the aspect ratio"
}

set placed 0
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^u_(c|r)mem_([01])([01])\.} $name -> kind row column]} {
        error "macro $name is not one of the planned counter or result memories"
    }
    set x [expr {($kind eq "c" ? $counter_x : $result_x) + $column * $column_pitch}]
    set y [expr {($kind eq "c" ? $counter_y : $result_y) + (1 - $row) * $row_pitch}]
    set orientation [expr {$row == 0 ? "R0" : "MX"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    incr placed
}
if {$placed != 8} {
    error "found $placed macros, expected eight"
}

# Keep-outs. No rows run under the macros and their halos, and a hard
# placement blockage covers each halo for the global placer. A row piece
# left between macros must hold a TopMetal1 strap of each net, or its
# follow-pins are cut off from the grid, so shorter pieces go too (the
# spines and the narrow corridors carry routes only).
set row_min_width [expr {$top_strap_pitch + 2.0 * $top_strap_width + $top_strap_spacing}]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The notch belongs to the link serializer. In polygon mode the floorplan
# already blocks it for placement and on every layer, and the floorplan
# check proves it empty.

proc ports_matching {block patterns} {
    set names {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Spreads pins evenly from (x0, y0) to (x1, y1) along one edge, on tracks,
# alternating the two layers given. The side is west, south or floor (the
# notch floor, whose pins reach down into the die).
proc place_edge_pins {pins side layers x0 y0 x1 y1} {
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set count [llength $pins]
    set index 0
    foreach pin $pins {
        set layer_name [lindex $layers [expr {$index % 2}]]
        set layer [$tech findLayer $layer_name]
        set pin_width [expr {[$layer getWidth] / double($dbu)}]
        set pin_length [expr {max(4.0 * $pin_width, [$layer getArea] / $pin_width)}]
        set share [expr {$count > 1 ? double($index) / ($count - 1) : 0.5}]
        set x [expr {$x0 + $share * ($x1 - $x0)}]
        set y [expr {$y0 + $share * ($y1 - $y0)}]
        switch $side {
            west {
                set location [list [expr {$pin_length / 2.0}] [snap $y 0.42]]
                set size [list $pin_length $pin_width]
            }
            south {
                set location [list [snap $x 0.48] [expr {$pin_length / 2.0}]]
                set size [list $pin_width $pin_length]
            }
            floor {
                set location [list [snap $x 0.48] [expr {$y - $pin_length / 2.0}]]
                set size [list $pin_width $pin_length]
            }
        }
        place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size
        incr index
    }
}

# Pins. Hits enter on the west edge beside the input stage, the result
# link leaves from the notch floor, and the register port, clocks, resets
# and scan sit on the south edge. They are placed one by one, because the
# pin placer crashes on edge windows of an L-shaped die.
set west_ports [ports_matching $block {hit_* bx_clk bx_rst_n}]
set south_ports [ports_matching $block {reg_* core_clk core_rst_n sc_clk sc_rst_n scan_*}]
set floor_ports [ports_matching $block {res_*}]

place_edge_pins $west_ports west $pin_layers_horizontal \
    0 [expr {[lindex $west_pin_window 0] * $die_height}] \
    0 [expr {[lindex $west_pin_window 1] * $die_height}]
place_edge_pins $south_ports south $pin_layers_vertical \
    [expr {[lindex $south_pin_window 0] * $die_width}] 0 \
    [expr {[lindex $south_pin_window 1] * $die_width}] 0
place_edge_pins $floor_ports floor $pin_layers_vertical \
    [expr {$notch_x + [lindex $notch_pin_window 0] * ($die_width - $notch_x)}] $notch_y \
    [expr {$notch_x + [lindex $notch_pin_window 1] * ($die_width - $notch_x)}] $notch_y

set pinned [expr {[llength $west_ports] + [llength $south_ports] + [llength $floor_ports]}]
if {$pinned != [llength [$block getBTerms]]} {
    error "placed $pinned of [llength [$block getBTerms]] ports: a port matches no edge"
}

# Summary and database
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $core_notch_x) * ($core_y1 - $core_notch_y)}]
set report [open $report_dir/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, notch from x %.2f y %.2f" $die_width $die_height $notch_x $notch_y]
puts $report [format "core L area %.0f um2" $core_area]
puts $report [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts $report [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
write_db $build_dir/floorplan.odb

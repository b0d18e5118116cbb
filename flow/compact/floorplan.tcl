# Floorplan of lumihist_compact
source flow/settings.tcl
source flow/compact/settings.tcl
read_views
read_verilog $build_dir/synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc rows_up {value} {
    global row_height
    return [expr {ceil($value / $row_height - 1e-6) * $row_height}]
}

proc master_area {master} {
    global dbu
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

# Spare clusters with their tie cells, eight inputs to a tie
set cluster_area 0.0
set cluster_inputs 0
set stream [open $spare_cluster_file]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set master [$db findMaster [lindex $line 1]]
    set cluster_area [expr {$cluster_area + [master_area $master]}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK RESET}
            && [$mterm getName] ni {CLK RESET_B}} {
            incr cluster_inputs
        }
    }
}
close $stream
set ties [expr {($cluster_inputs + $spare_max_fanout - 1) / $spare_max_fanout}]
set cluster_area [expr {$cluster_area + $ties * [master_area [$db findMaster [lindex $tie_low 0]]]}]
set spare_area [expr {$spare_clusters * $cluster_area}]

# Macro stack. Each sandwich is two macros wide and two high with its pin
# edges facing a channel. The counters stand above the results, so that the
# two sandwiches meet at their pinless edges with only the halos between.
set sram [$db findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set row_pitch [snap_down [expr {$macro_height + $macro_channel}] 0.0 $row_height]
set column_pitch [snap_down [expr {$macro_width + $macro_spine}] 0.0 $site_width]
set group_width [expr {$column_pitch + $macro_width}]
set group_height [expr {$row_pitch + $macro_height}]

# Outline. The core is as tall as the stack with a halo above and below it,
# and as wide as the area at the target utilization needs for the outline's
# cell area. The die is the core plus whole sites and rows all round.
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin $row_height]
set result_offset [rows_up $macro_halo]
set counter_offset [rows_up [expr {$result_offset + $group_height + $sandwich_gap}]]
set core_height [rows_up [expr {$counter_offset + $group_height + $macro_halo}]]
set stack_height [expr {$counter_offset + $group_height - $result_offset}]
set needed [expr {($outline_cell_area + $spare_area + $macro_area) / $target_utilization}]
set core_width [expr {floor($needed / $core_height / $site_width + 1e-6) * $site_width}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin_x}]
set die_height [expr {$core_y1 + $margin_y}]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' grid for Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

# Macros. A macro named u_Xmem_RC sits in row R of its sandwich (0 on top,
# in R0 with its pins facing down, 1 below it, mirrored, with its pins
# facing up) and column C. The stack is flush with the core's east edge
# less a halo, counters on top.
set stack_x [snap_down [expr {$core_x1 - $macro_halo - $group_width}] 0.0 $site_width]
set result_y [expr {$core_y0 + $result_offset}]
set counter_y [expr {$core_y0 + $counter_offset}]
set column_width [expr {$stack_x - $macro_halo - $core_x0}]
if {$column_width < 0.2 * $core_width} {
    error "the logic column is [format %.1f $column_width] um wide: lower the utilization"
}

set placed 0
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^u_(c|r)mem_([01])([01])\.} $name -> kind row column]} {
        error "macro $name is not one of the planned counter or result memories"
    }
    set x [expr {$stack_x + $column * $column_pitch}]
    set y [expr {($kind eq "c" ? $counter_y : $result_y) + (1 - $row) * $row_pitch}]
    set orientation [expr {$row == 0 ? "R0" : "MX"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    incr placed
}
if {$placed != 8} {
    error "found $placed macros, expected eight"
}

# Keep-outs as on the L: no rows under the macros and their halos, a hard
# placement blockage over each halo, and no row piece too short to hold a
# TopMetal1 strap of each net
set row_min_width [expr {$top_strap_pitch + 2.0 * $top_strap_width + $top_strap_spacing}]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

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

# Spreads pins evenly along one edge of the die from one coordinate to
# another, on tracks, alternating the two layers given, in the order given
# (from the south on the west and east edges, from the west on the south one)
proc place_edge_pins {pins side layers from to} {
    global die_width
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
        set along [expr {$from + $share * ($to - $from)}]
        switch $side {
            west {
                set location [list [expr {$pin_length / 2.0}] [snap $along 0.42]]
                set size [list $pin_length $pin_width]
            }
            east {
                set location [list [expr {$die_width - $pin_length / 2.0}] [snap $along 0.42]]
                set size [list $pin_length $pin_width]
            }
            south {
                set location [list [snap $along 0.48] [expr {$pin_length / 2.0}]]
                set size [list $pin_width $pin_length]
            }
        }
        place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size
        incr index
    }
}

# Pins. Hits enter on the west edge level with the counter channel, the
# result link leaves on the east edge across the result channel, and the
# register port, clocks, resets and scan sit on the south edge under the
# logic column, since the result macros block Metal1 to Metal4 along the
# rest of it.
set counter_channel_y0 [expr {$counter_y + $macro_height + $macro_halo}]
set counter_channel_y1 [expr {$counter_y + $row_pitch - $macro_halo}]
set result_channel_y0 [expr {$result_y + $macro_height + $macro_halo}]
set result_channel_y1 [expr {$result_y + $row_pitch - $macro_halo}]
set west_centre [expr {($counter_channel_y0 + $counter_channel_y1) / 2.0}]

set west_ports [ports_matching $block {hit_* bx_clk bx_rst_n}]
set south_ports [ports_matching $block {reg_* core_clk core_rst_n sc_clk sc_rst_n scan_*}]
set east_ports [ports_matching $block {res_*}]

place_edge_pins $west_ports west $pin_layers_horizontal \
    [expr {$west_centre - $west_pin_span / 2.0}] [expr {$west_centre + $west_pin_span / 2.0}]
place_edge_pins $south_ports south $pin_layers_vertical \
    [expr {$core_x0 + $south_pin_inset}] [expr {$stack_x - $macro_halo - $south_pin_inset}]
place_edge_pins $east_ports east $pin_layers_horizontal $result_channel_y0 $result_channel_y1

set pinned [expr {[llength $west_ports] + [llength $south_ports] + [llength $east_ports]}]
if {$pinned != [llength [$block getBTerms]]} {
    error "placed $pinned of [llength [$block getBTerms]] ports: a port matches no edge"
}

# Summary and database
set core_area [expr {$core_width * $core_height}]
set report [open $report_dir/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts $report [format "core %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]
puts $report [format "logic column %.2f um wide, macro stack %.2f x %.2f um" $column_width $group_width $stack_height]
puts $report [format "cell area %.0f um2, spare area %.0f um2 (%d clusters), macro area %.0f um2" \
    $cell_area $spare_area $spare_clusters $macro_area]
puts $report [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]
puts $report [format "pins: %d west, %d south, %d east" [llength $west_ports] [llength $south_ports] [llength $east_ports]]
close $report
write_db $build_dir/floorplan.odb

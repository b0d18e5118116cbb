# Power grid of lumihist
source flow/settings.tcl
read_views

set input [expr {[info exists ::env(PDN_INPUT)] ? $::env(PDN_INPUT) : "$build_dir/floorplan.odb"}]
set output [expr {[info exists ::env(PDN_OUTPUT)] ? $::env(PDN_OUTPUT) : "$build_dir/pdn.odb"}]
read_db $input

# Supply nets, with the SRAM periphery and array both on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# A database that already has a grid (a placed one, for the floorplan
# check's own test) loses it first
set block [ord::get_db_block]
set existing 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
        incr existing [llength [$net getSWires]]
    }
}

# Standard-cell grid. The follow-pins join the TopMetal1 straps, which are
# the block's supply pins, by stacked vias. Metal5 carries no core straps
# and keeps its tracks for the routes across the macros. (Core straps on
# Metal5 also left the grid's channel repair stuck, PDN-0179.)
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $top_strap_width \
    -spacing $top_strap_spacing -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# SRAM grids, one per orientation, since the band of VDD! ports lies at
# the pin edge, which is at the bottom of an R0 macro and at the top of an
# MX one.
# Each macro gets a VDD and VSS strap pair inside the band on the channel
# side, and a coarse pitch over the array for VDDARRAY! and VSS!.
set sram [[ord::get_db] findMaster $sram_master]
set macro_height [expr {[$sram getHeight] / double([$block getDbUnitsPerMicron])}]
set band_pair [expr {2.0 * $band_strap_width + $band_strap_spacing}]
set array_pair [expr {2.0 * $array_strap_width + $array_strap_spacing}]
set array_straps [expr {int(($macro_height - $array_start - $band_strap_inset) / $array_strap_pitch)}]

foreach orientation {R0 MX} {
    if {$orientation eq "R0"} {
        set band_offset $band_strap_inset
        set array_offset [expr {$array_start + ($array_strap_pitch - $array_pair) / 2.0}]
    } else {
        set band_offset [expr {$macro_height - $band_strap_inset - $band_pair}]
        set array_offset [expr {($array_strap_pitch - $array_pair) / 2.0}]
    }
    set grid sram_[string tolower $orientation]
    define_pdn_grid -name $grid -macro -cells $sram_master -orient $orientation \
        -grid_over_boundary -halo $macro_halo -voltage_domains CORE
    if {$band_straps} {
        add_pdn_stripe -grid $grid -layer Metal5 -width $band_strap_width \
            -spacing $band_strap_spacing -pitch $macro_height -offset $band_offset \
            -number_of_straps 1 -starts_with POWER
    }
    add_pdn_stripe -grid $grid -layer Metal5 -width $array_strap_width \
        -spacing $array_strap_spacing -pitch $array_strap_pitch -offset $array_offset \
        -number_of_straps $array_straps -starts_with POWER
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers [list Metal5 $supply_pin_layer]
}

if {$existing} {
    pdngen -ripup
}
pdngen

write_db $output

# Shared settings of the lumihist flow, by stage

# Common
set design lumihist
set build_dir build/lumihist
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef

# Synthesis and placement are judged at the slow corner
set liberty(slow) [list $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]

set routing_layers {Metal2 Metal5}
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set supply_pin_layer TopMetal1
set all_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# The functional SDC takes the core period from CORE_PERIOD (10.0 ns unless set)
set sdc_func constraints/lumihist_func.sdc

# Synthesis
set scan_flop sg13g2_sdfrbpq_1
set scan_flop_set sg13g2_sdfbbp_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set abc_script flow/abc_delay.script
# ABC maps for the period at which the logic depth is judged
set abc_target_ns 9.615
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Floorplan, on an L-shaped outline whose box loses its north-east corner
set target_utilization 0.52
set aspect_ratio 1.2
set notch_width_share [expr {1.0 / 3.0}]
set notch_height_share 0.4
set core_margin 10.0
set site CoreSite
set site_width 0.48
set row_height 3.78

# Macro sandwiches, two macros wide and two high, pin edges facing a channel
set macro_channel 180.0
set macro_spine 40.0
set macro_halo 10.0
set counter_west_margin 80.0
set result_east_corridor 40.0
set result_notch_clearance 70.0

# Pin windows as shares of their edge, counted from the south on the west
# edge and from the west on the others
set west_pin_window {0.40 0.60}
set south_pin_window {0.08 0.40}
set notch_pin_window {0.05 0.95}

# Power grid
set rail_width 0.44
set top_strap_width 4.0
set top_strap_spacing 4.0
set top_strap_pitch 50.4
set top_strap_offset 10.0
# SRAM straps on Metal5. Each macro gets a VDD and VSS pair in the band of
# VDD! ports at the pin edge, and a coarse pitch over the array, where
# VDDARRAY! starts 45.465 um from the pin edge. BAND_STRAPS=0 leaves the pair out, for the
# floorplan check's own test.
set band_strap_width 5.0
set band_strap_spacing 2.0
set band_strap_inset 4.0
set array_strap_width 4.0
set array_strap_spacing 4.0
set array_strap_pitch 84.0
set array_start 45.465
# The chip's TopMetal2 straps of each net, as the integration notes assume them
set chip_strap_pitch 100.0
set band_straps [expr {[info exists ::env(BAND_STRAPS)] ? $::env(BAND_STRAPS) : 1}]

# Placement
set place_density 0.60
set setup_margin 0.1

# OpenROAD sessions read the technology, the cells, the macro and the slow
# corner's Liberty
proc read_views {} {
    global tech_lef cell_lef sram_lef liberty threads
    set_thread_count $threads
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach lib $liberty(slow) {
        read_liberty $lib
    }
}

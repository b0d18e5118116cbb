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
# The clock tree and later stages repair both corners at once
set liberty(fast) [list $stdcell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set liberty(typ) [list $stdcell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]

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
# The weakest buffer left 1.5 ns edges on the routed fanout trees of this
# die, so repair starts at sg13g2_buf_2
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set abc_script flow/abc_delay.script
# ABC maps for the period at which the logic depth is judged
set abc_target_ns 9.615
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Floorplan, on an L-shaped outline whose box loses its north-east corner
set target_utilization 0.52
# The outline was fixed on the netlist of the RTL freeze and stays for every
# later netlist, so it is sized from that netlist's standard-cell area
set outline_cell_area 396292.176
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
set band_straps [expr {[info exists ::env(BAND_STRAPS)] ? $::env(BAND_STRAPS) : 1}]

# Placement
set place_density 0.60
set setup_margin 0.1
set max_wire_length 400
set place_slew_margin 40
set place_cap_margin 45

# Scan, eight chains on core_clk and one each on bx_clk and sc_clk
set scan_clocks {core_clk bx_clk sc_clk}
set core_chains 8
set synchronizer_first_stages {*stage1*}
# Order in which the scan stage frees the ten scan_out tie nets, as
# positions in name order. It is the order that release 1.4's clean run
# took, found from that run's scanned database, so that a rebuild repeats
# release 1.4's layout. An empty list frees them in name order.
set scan_tie_order {8 2 4 6 0 1 9 3 5 7}

# Clock tree, inside the kit's fanout limit of 8. The builder makes the
# compact trees below the clock gates and the register regions.
set clock_root_buffer sg13g2_buf_8
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_fanout_limit 8
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 200
# The free core_clk flops form 12 regions of 35 to 145 flops. One tree
# over all of them spread its leaves by 0.6 ns.
set clock_regions 12
set clock_region_buffer sg13g2_buf_8
# Top tree from the port. A stage of sg13g2_buf_16 costs about 0.15 ns
# whatever its wire up to 800 um, so repeaters stand 800 um apart, and
# branch points closer than 700 um to the last buffer get none.
set clock_top_buffer sg13g2_buf_16
set clock_repeater_distance 800.0
set clock_merge_distance 700.0
# Clock wires as the routed top tree has them, 60% of its length on Metal4
# and Metal5 and the rest on Metal2 and Metal3. The platform's estimate
# (2.49 ohm/um) read the long top wires 20% slower than extraction, so
# balancing against it left far subtrees early by up to 0.5 ns and padded
# ones late.
set clock_wire_resistance 1.06e-3
set clock_wire_capacitance 1.51e-4
# Balancing stages, each about 0.12 ns at the slow corner, and the buffer
# that drives a group of loads behind a shared chain
set clock_pad_buffer sg13g2_buf_2
set clock_pad_stage 0.12
set clock_group_buffer sg13g2_buf_8
set clock_balance_rounds 3
# The SRAM clock pins land 0.3 to 0.8 ns ahead of the flops, which helps
# both the read path and the SRAM input hold. The tree aims near the top
# of that window, since the SRAM data inputs need up to 1.2 ns of hold at
# the slow corner.
set sram_pad_buffer sg13g2_buf_8
set sram_pad_stage 0.12
set sram_pad_rounds 10
set sram_clock_early 0.70
set sram_clock_window_min 0.3
set sram_clock_window_max 0.8
# A register clock pin slower than this, at the worst corner, gets a
# buffer of its own
set clock_sink_slew 0.12
set clock_sink_buffer sg13g2_buf_4
set clock_split_buffer sg13g2_buf_8
# A tree buffer input slower than this gets a buffer halfway along its
# branch, to keep the tree inside the SDC's clock-path limit of 0.6 ns
set clock_branch_slew 0.45
# Hold is repaired on the global routes with its full margin. The tree
# stage only takes the worst of it.
set hold_margin 0.05

# Routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# The detailed routes read up to 0.6 ns slower and 0.08 ns less hold than
# the global ones, so the repair on the global routes keeps that margin
set route_setup_margin 0.3
set route_hold_margin 0.12
# Hold is checked again on the extracted routes, where a small margin does
set routed_hold_margin 0.03
set route_slew_margin 40
set route_cap_margin 45
set antenna_rounds 3
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform_dir/rcx_patterns.rules

# OpenROAD sessions read the technology, the cells, the macro and the
# Liberty of the corners given, the slow one alone by default
proc read_views {{corners slow}} {
    global tech_lef cell_lef sram_lef liberty threads
    set_thread_count $threads
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    if {[llength $corners] == 1} {
        foreach lib $liberty($corners) {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $liberty($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

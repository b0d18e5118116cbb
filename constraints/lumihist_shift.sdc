# Scan shift mode of lumihist, every clock at 25 MHz

set shift_period 40.0

# Clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name bx_clk -period $shift_period [get_ports bx_clk]
create_clock -name sc_clk -period $shift_period [get_ports sc_clk]

# In shift, scan_mode releases the resets and opens the clock gates, and
# scan_en selects the scan data of every flop and holds the SRAMs idle. Both
# are left free here, so that this mode times them.

source constraints/lumihist_common.sdc

# Port budgets from the mean clock arrival, 40% of the period everywhere
source /opt/signoff/sdc.tcl
set budget [expr {0.4 * $shift_period}]
set core_edge [at_mean_arrival core_clk]
set bx_edge [at_mean_arrival bx_clk]
set sc_edge [at_mean_arrival sc_clk]

set bx_inputs [get_ports {hit_map[*] hit_bcn[*] hit_orbit hit_valid scan_in[8]}]
set core_inputs [get_ports {res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set sc_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[9]}]
set core_outputs [get_ports {res_data[*] res_valid res_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set bx_outputs [get_ports {scan_out[8]}]
set sc_outputs [get_ports {reg_ack reg_rdata[*] scan_out[9]}]

foreach {ports edge} [list $bx_inputs $bx_edge $core_inputs $core_edge $sc_inputs $sc_edge] {
    set_input_delay {*}$edge -max $budget $ports
    set_input_delay {*}$edge -min 0.0 $ports
}
foreach {ports edge} [list $core_outputs $core_edge $bx_outputs $bx_edge $sc_outputs $sc_edge] {
    set_output_delay {*}$edge -max $budget $ports
    set_output_delay {*}$edge -min 0.0 $ports
}

# scan_en reaches the registers of all three clocks, and scan_mode is static
# through a test. Both carry the 8.0 ns bound of the reset pins into the
# block and no hold check, because the tester changes them only with the
# clocks at rest. The bound is tighter than scan_en's 40% budget, which
# would leave the block 24 ns of the 40 ns period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {scan_en scan_mode}]

# Functional mode of lumihist

# The core period is a variable, 10.0 ns for the base and 9.615 ns where
# the logic depth is judged
if {[info exists CORE_PERIOD]} {
    set core_period $CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 10.0
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name bx_clk -period 24.95 [get_ports bx_clk]
create_clock -name sc_clk -period 50.0 [get_ports sc_clk]

# Scan is off in operation. scan_mode holds the resets and the clock gates'
# test enables in their functional state, and scan_en selects capture.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/lumihist_common.sdc

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set bx_edge [at_mean_arrival bx_clk]
set sc_edge [at_mean_arrival sc_clk]

# Hits from the aggregator
set hits [get_ports {hit_map[*] hit_bcn[*] hit_orbit hit_valid}]
set_input_delay {*}$bx_edge -max 10.0 $hits
set_input_delay {*}$bx_edge -min 0.0 $hits

# Result link
set_input_delay {*}$core_edge -max [expr {0.552 * $core_period}] [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]
set results [get_ports {res_data[*] res_valid res_last}]
set_output_delay {*}$core_edge -max [expr {0.5 * $core_period}] $results
set_output_delay {*}$core_edge -min 0.0 $results

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$sc_edge -max 22.0 $register_inputs
set_input_delay {*}$sc_edge -min 0.0 $register_inputs
set_output_delay {*}$sc_edge -max 22.0 $register_outputs
set_output_delay {*}$sc_edge -min 0.0 $register_outputs

# Scan chains, eight on core_clk, then one on bx_clk and one on sc_clk
foreach {chains edge period} [list {0 1 2 3 4 5 6 7} $core_edge $core_period 8 $bx_edge 24.95 9 $sc_edge 50.0] {
    foreach chain $chains {
        set_input_delay {*}$edge -max [expr {0.4 * $period}] [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$edge -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$edge -max [expr {0.4 * $period}] [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$edge -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}

# Board, margins and crossings shared by both modes of lumihist

# Ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Margins
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks bx_clk]
set_clock_uncertainty -setup 1.5 [get_clocks sc_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation. The SRAMs have slow, typical and fast views of their
# own, so they take no derate beyond this one.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The three clocks are asynchronous. The input FIFO's Gray pointers, its
# storage read under the synchronized write pointer, the mask load
# handshake and the register handshake all pass through two-flop
# synchronizers or are held stable while the other side samples them, so
# each crossing is bounded to 8.0 ns of data path and has no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks bx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks bx_clk] -to [get_clocks core_clk]

# Mask transfer register and the FIFO's read pointer, core to bx
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bx_clk]

# Register payload and request level, sc to core
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sc_clk] -to [get_clocks core_clk]

# Read data, acknowledge and the core's reset state, core to sc
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sc_clk]

# The resets assert asynchronously and are released through a reset_sync
# in each domain, so the pins carry no budget, only an 8.0 ns bound and no
# hold check
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n bx_rst_n sc_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n bx_rst_n sc_rst_n}]

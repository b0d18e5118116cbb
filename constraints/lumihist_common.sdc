# Board, margins and crossings shared by both modes of lumihist

# Ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Clock paths. The tree is built to this slew at the slow corner, and the
# flow's clock report reads it at every tree pin, corner and mode.
set_max_transition -clock_path 0.6 [all_clocks]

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

# The three clocks are asynchronous, and every signal between them either
# passes a two-flop synchronizer or is held stable while the other side
# samples it. Each crossing is therefore bounded to 8.0 ns of data path,
# and carries no hold check.

# Input FIFO entries, their Gray write pointer and the mask-applied toggle,
# bx to core. The core reads an entry only under the synchronized pointer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks bx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks bx_clk] -to [get_clocks core_clk]

# Gray read pointer, mask transfer register and request toggle, core to bx.
# The transfer register is held while its load is pending.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bx_clk]

# Register payload and request level, sc to core. The payload is held
# while the request level is high.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sc_clk] -to [get_clocks core_clk]

# Held read data, acknowledge level and the core's reset state, core to sc.
# The read data is held from the acknowledge until the next request.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sc_clk]

# The resets assert asynchronously and are released through a reset_sync
# in each domain, and the core also samples bx_rst_n through a two-flop
# synchronizer. Their pins carry no budget, only the 8.0 ns bound, and no
# hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n bx_rst_n sc_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n bx_rst_n sc_rst_n}]

# Closing round of lumihist_compact on the routed database, at 9.615 ns.
# The flow repairs slew, setup and hold on estimated wires, so the last
# misses show only on the extracted routes (a clock gate's enable at
# 2.548 ns of slew against 2.507 ns, setup 0.09 ns short after the hold
# repair). The round repairs them there with the flow's Liberty, with every
# other cell in place, and routes again only the nets it touched.
source flow/settings.tcl
source flow/compact/settings.tcl
source eco/settings.tcl
set round compact
set round_dir $build_dir/eco
file mkdir $round_dir

# The routed database's parasitics (flow/compact/extract.tcl) at both
# corners, read ahead of the constraints
read_views {slow fast}
set_thread_count $eco_threads
read_db $build_dir/hold.odb
set block [ord::get_db_block]

foreach corner {slow fast} {
    write_corner_spef $round_dir/input.spef $round_dir/input_$corner.spef $corner
    read_spef -corner $corner $round_dir/input_$corner.spef
}
set ::env(CORE_PERIOD) $eco_period
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $round_dir/electrical_before.txt

source flow/compact/round_open.tcl

# Output port drivers. The hand-off Liberty leaves the wire between an
# output buffer and its pin out of the clock-to-output arcs, which costs
# about 2.8 ps per fF behind a buf_2 at the slow corner. A buf_2 with more
# than 2.5 fF of wire to its pin is upsized to halve that error.
set port_wire_limit 2.5e-15
set port_driver sg13g2_buf_4
set port_drivers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_buf_2"} continue
        set net [get_nets -of_objects [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
        set wire [expr {[$net capacitance [sta::cmd_scene] max] - [$net pin_capacitance [sta::cmd_scene] max]}]
        if {$wire <= $port_wire_limit} continue
        puts [format "port driver %s of %s upsized, %.2f fF of wire" [$inst getName] [$bterm getName] \
            [expr {$wire * 1e15}]]
        replace_cell [$inst getName] $port_driver
        incr port_drivers
    }
}
puts "$port_drivers port drivers upsized"

# SRAM clock taps on the extracted routes. The balance stage pads the SRAM
# clock pins to 0.76 ns ahead of the register mean on estimated wires, and
# extraction moved them by -0.12 to +0.04 ns, so that three came out 0.803
# to 0.809 ns ahead against the window's 0.8 ns. Here, with the parasitics
# scaled for the slow corner, they read 0.02 to 0.04 ns further ahead than
# in the clock report. A pin more than sram_tap_bound ahead gets a pad in
# front of it, next to the pin, ahead of the hold repair that follows.
set sram_tap_bound 0.78
proc rise_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
proc register_mean {} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set arrival [rise_arrival $pin]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
lassign [register_mean] register_mean low high
puts [format "core_clk registers from %.3f to %.3f ns, spread %.3f ns, mean %.3f ns" $low $high \
    [expr {$high - $low}] $register_mean]
set sram_taps 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    set pin [get_pins "[$inst getName]/A_CLK"]
    set early [expr {$register_mean - [rise_arrival $pin]}]
    if {$early > $sram_tap_bound} {
        lassign [$iterm getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $sram_pad_buffer -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name sram_tap_pad_$sram_taps -net_name sram_tap_net_$sram_taps
        [$iterm getNet] setSigType CLOCK
        incr sram_taps
    }
    puts [format "SRAM tap %s %.3f ns ahead of the register mean, now %.3f ns" [$inst getName] $early \
        [expr {$register_mean - [rise_arrival $pin]}]]
}
puts "$sram_taps SRAM clock pins padded"

# Slew, capacitance and fanout on the extracted wires, then setup and hold
# with the rounds' margins
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
report_check_types -max_slew -max_capacitance -max_fanout -violators > $round_dir/electrical_after.txt

source eco/close.tcl
file delete $round_dir/input.spef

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

# Start state of every cell and net, for the closing steps
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terminals {}
    foreach iterm [$net getITerms] {
        lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set start_net([$net getName]) [lsort $terminals]
}

remove_fillers
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Slew, capacitance and fanout on the extracted wires, then setup and hold
# with the rounds' margins
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
report_check_types -max_slew -max_capacitance -max_fanout -violators > $round_dir/electrical_after.txt

source eco/close.tcl
file delete $round_dir/input.spef

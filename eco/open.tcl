# Start of an ECO round: the database of the round before, its parasitics
# at both corners and the functional constraints at the ECO period
read_views {slow fast}
set_thread_count $eco_threads
read_db $round_input/final.odb
set block [ord::get_db_block]

set ::env(CORE_PERIOD) $eco_period
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use

file mkdir $round_dir
foreach corner {slow fast} {
    write_corner_spef $round_input/final.spef $round_dir/input_$corner.spef $corner
    read_spef -corner $corner $round_dir/input_$corner.spef
}

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $round_dir/paths_before.txt

# Start state of every cell and net, to find what the round touched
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

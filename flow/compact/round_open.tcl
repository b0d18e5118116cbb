# Opening of a change on a routed lumihist_compact database, for
# eco/close.tcl: the start state of every cell and net, fillers out and
# global routing open for the nets that the change will cut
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

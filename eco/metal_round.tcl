# Metal-only round of release 1.3 on the spare database, core_clk at 10 ns
#
# REVISION reads a constant, so the change is one term in the next state of
# the register file's read register: a bit of the value is set when a read
# of the REVISION address is served. We build that term from spare gates of
# the clusters nearest the read register and change only wires, vias and the
# connections of cells. No cell is added, removed, moved or resized, and the
# fill stays as it is.
source flow/settings.tcl
source eco/settings.tcl
set eco_period 10.0
set round metal
set spare_dir build/lumihist_spare
set metal_dir build/lumihist_metal
set round_input $spare_dir
set round_dir $metal_dir/round

set revision_address 0x0006
set revision_value 0x00000103

read_views {slow fast}
set_thread_count $eco_threads
read_db $round_input/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::env(CORE_PERIOD) $eco_period
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl

file mkdir $round_dir
foreach corner {slow fast} {
    write_corner_spef $round_input/final.spef $round_dir/input_$corner.spef $corner
    read_spef -corner $corner $round_dir/input_$corner.spef
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# Start state, every cell with its fill
foreach inst [$block getInsts] {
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

# The changed nets keep off Metal5, whose global-route capacity is nearly
# all taken for the round. A route that climbs to Metal5 and comes down
# again leaves its lower pieces at a spare gate's small input unjoined to the
# driver until Metal5 is made, which breaks the antenna ratio, and a diode
# would be a new cell in the base layers. Limiting the signal layers to
# Metal4 instead stopped the detailed router on the old Metal5 routes.
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set metal5_adjustment 0.95
foreach {layer adjustment} $route_adjustments {
    if {$layer eq "Metal5"} {
        set adjustment $metal5_adjustment
    }
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "the database has no register $name"
    }
    return $inst
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {0 0}
}

# A signal is taken from its register's output net while that has a load in
# hand of the fanout limit of 8, else from the net of one of its buffers
# nearest the load. A buffer net on its way to a port would carry the new
# load far off, so those are left out.
proc source_net {register location} {
    set net [[[find_inst $register] findITerm Q] getNet]
    if {[llength [$net getITerms]] < 9} {
        return $net
    }
    set best ""
    set best_distance 1e18
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach tree_net $frontier {
            foreach iterm [$tree_net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
                set child [[$inst findITerm X] getNet]
                if {$child eq "NULL"} continue
                lappend next $child
                set to_port 0
                foreach load [$child getITerms] {
                    if {[string match output* [[$load getInst] getName]]} {
                        set to_port 1
                    }
                }
                set d [distance [driver_location $child] $location]
                if {!$to_port && [llength [$child getITerms]] < 9 && $d < $best_distance} {
                    set best $child
                    set best_distance $d
                }
            }
        }
        set frontier $next
    }
    if {$best eq ""} {
        error "no net of $register has a load in hand"
    }
    return $best
}

# Free spares by master, nearest first. A spare is free while its output is
# open.
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}

proc take_spare {master location} {
    global spares used_spares
    set best ""
    set best_distance 1e18
    foreach inst $spares {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $master || [info exists used_spares($name)]} continue
        set d [distance [$inst getLocation] $location]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no free spare $master is left"
    }
    set used_spares([$best getName]) 1
    return $best
}

# Middle of the drivers of some nets
proc centre {nets} {
    set sum_x 0
    set sum_y 0
    foreach net $nets {
        lassign [driver_location $net] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $nets]}] [expr {$sum_y / [llength $nets]}]
}

# Nets in rows of 100 um from the south, west to east in each, so that a
# gate takes neighbouring signals
proc by_place {nets} {
    set keyed {}
    foreach net $nets {
        lassign [driver_location $net] x y
        lappend keyed [list [expr {$y / 100000}] $x $net]
    }
    set sorted {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
        lappend sorted [lindex $entry 2]
    }
    return $sorted
}

# A three-input gate is taken where one is free within 100 um of the
# nearest free two-input gate, since each cluster has one of them and two of
# the others
proc near_enough {three two inputs} {
    global spares used_spares
    set location [centre $inputs]
    foreach master [list $three $two] {
        set nearest($master) 1e18
        foreach inst $spares {
            if {[[$inst getMaster] getName] ne $master || [info exists used_spares([$inst getName])]} continue
            set d [distance [$inst getLocation] $location]
            if {$d < $nearest($master)} {
                set nearest($master) $d
            }
        }
    }
    expr {$nearest($three) <= $nearest($two) + 100000}
}

# A spare gate on the given input nets, taken from the cluster nearest its
# inputs, so that long wires end on the gate's output and not on its small
# inputs, whose antenna ratio they would break. Its inputs leave their tie
# net, and its output drives a new net.
set gate_count 0
proc spare_gate {master inputs} {
    global block gate_count
    set inst [take_spare $master [centre $inputs]]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] != [llength $inputs]} {
        error "$master has [llength $pins] inputs, the term needs [llength $inputs]"
    }
    foreach iterm $pins net $inputs {
        $iterm disconnect
        $iterm connect $net
    }
    set output [odb::dbNet_create $block revision_term_$gate_count]
    incr gate_count
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    puts "  [$inst getName] ($master) drives [$output getName]"
    return $output
}

# Pins of a mux in the kit's order: A0, A1, S
proc mux_gate {a0 a1 select location} {
    global block gate_count
    set inst [take_spare sg13g2_mux2_1 $location]
    foreach pin {A0 A1 S} net [list $a0 $a1 $select] {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    set output [odb::dbNet_create $block revision_term_$gate_count]
    incr gate_count
    [$inst findITerm X] connect $output
    puts "  [$inst getName] (sg13g2_mux2_1) drives [$output getName]"
    return $output
}

# Bits of the read register that REVISION sets, and where they sit
set bits {}
for {set bit 0} {$bit < 32} {incr bit} {
    if {($revision_value >> $bit) & 1} {
        lappend bits $bit
    }
}
set sum_x 0
set sum_y 0
foreach bit $bits {
    lassign [[find_inst "core_rdata\[$bit\]\$_DFFE_PN0P_"] getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set target [list [expr {$sum_x / [llength $bits]}] [expr {$sum_y / [llength $bits]}]]

# The read is served when the synchronized request level is up and not
# yet acknowledged, and it is a read of the REVISION address. Every signal
# that must be 0 goes through NOR gates, the ones through a NAND, and the
# terms are then joined into one select.
set zeros {}
set ones {}
for {set bit 15} {$bit >= 0} {incr bit -1} {
    set register "req_addr\[$bit\]\$_DFFE_PP_"
    if {!(($revision_address >> $bit) & 1)} {
        lappend zeros [source_net $register $target]
    } else {
        lappend ones [source_net $register $target]
    }
}
lappend zeros [source_net "req_write\$_DFFE_PP_" $target]
lappend zeros [source_net "ack_level\$_DFF_PN0_" $target]
lappend ones [source_net "u_registers.req_synced\$_DFF_PN0_" $target]
if {[llength $ones] != 3} {
    error "the ones of the decode take a NAND3, not [llength $ones] inputs"
}
puts "revision decode:"
lappend zeros [spare_gate sg13g2_nand3_1 $ones]
set zeros [by_place $zeros]

# Active-high terms from NOR3 and NOR2 gates, as the clusters offer them
set terms {}
while {[llength $zeros] > 0} {
    if {[llength $zeros] >= 3 && [llength $zeros] != 4 && [near_enough sg13g2_nor3_1 sg13g2_nor2_1 [lrange $zeros 0 2]]} {
        lappend terms [spare_gate sg13g2_nor3_1 [lrange $zeros 0 2]]
        set zeros [lrange $zeros 3 end]
    } elseif {[llength $zeros] >= 2} {
        lappend terms [spare_gate sg13g2_nor2_1 [lrange $zeros 0 1]]
        set zeros [lrange $zeros 2 end]
    } else {
        lappend terms [spare_gate sg13g2_inv_2 $zeros]
        set zeros {}
    }
}

# All terms high: NAND groups, then one NOR of their outputs
while {[llength $terms] > 1} {
    set terms [by_place $terms]
    set lows {}
    while {[llength $terms] > 0} {
        if {[llength $terms] >= 3 && [llength $terms] != 4 && [near_enough sg13g2_nand3_1 sg13g2_nand2_1 [lrange $terms 0 2]]} {
            lappend lows [spare_gate sg13g2_nand3_1 [lrange $terms 0 2]]
            set terms [lrange $terms 3 end]
        } elseif {[llength $terms] >= 2} {
            lappend lows [spare_gate sg13g2_nand2_1 [lrange $terms 0 1]]
            set terms [lrange $terms 2 end]
        } else {
            lappend lows [spare_gate sg13g2_inv_2 $terms]
            set terms {}
        }
    }
    if {[llength $lows] == 1} {
        set terms [list [spare_gate sg13g2_inv_2 $lows]]
    } elseif {[llength $lows] == 2} {
        set terms [list [spare_gate sg13g2_nor2_1 $lows]]
    } elseif {[llength $lows] == 3} {
        set terms [list [spare_gate sg13g2_nor3_1 $lows]]
    } else {
        error "[llength $lows] NAND terms are more than one NOR joins"
    }
}

# The select drives six mux pins around the read register. The kit's
# smallest NOR3 rose in 2.53 ns there on one rebuild, over the slew limit of
# 2.51 ns, so a spare buffer beside the last gate drives the select.
set select [spare_gate sg13g2_buf_2 [list [lindex $terms 0]]]

# Each set bit: the mux passes the select itself, which is 1, when the
# REVISION read is served, and the old next state otherwise
foreach bit $bits {
    set register [find_inst "core_rdata\[$bit\]\$_DFFE_PN0P_"]
    set data [$register findITerm D]
    set old [$data getNet]
    set new [mux_gate $old $select $select [$register getLocation]]
    $data disconnect
    $data connect $new
}
puts "revision: [array size used_spares] spare cells used for bits $bits"

# Nets whose terminals changed, routed again on the metal layers
set reroute {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terminals {}
    foreach iterm [$net getITerms] {
        lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set name [$net getName]
    if {![info exists start_net($name)] || $start_net($name) ne [lsort $terminals]} {
        lappend reroute $net
    }
}
foreach net $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "round metal: [llength $reroute] nets to route again"
global_route -end_incremental -congestion_report_file $round_dir/congestion.rpt

# An antenna could be mended only by a layer change, since a diode would be
# a new cell in the base layers. The gates sit by their inputs, so that the
# long wires end on their outputs, and the round stops if one is left.
detailed_route -output_drc $round_dir/route_drc.rpt -verbose 1
check_antennas -report_file $round_dir/antenna.rpt

# A net that still climbs to Metal5 through the little capacity left there
# is routed again with none, so that it joins its driver below Metal5. On
# one rebuild of the base the 5% left let ack_level climb, and a Metal4
# piece on a spare gate's input reached a ratio of 201.6. A long net between
# clusters can break the ratio on one layer alone (revision_term_2 reached
# 315 on Metal4 over about 400 um), so each pass also cuts the net with a
# spare buffer halfway to the gate whose input breaks it.
set repeat_count 0
set antenna_round 0
while {[ant::antenna_violation_count] > 0 && $antenna_round < 3} {
    incr antenna_round
    set report [open $round_dir/antenna.rpt r]
    set violating {}
    set pins {}
    set net_name ""
    set pin_name ""
    foreach line [split [read $report] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> net_name]} {
            lappend violating $net_name
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
        } elseif {[string match *VIOLATED* $line] && [lsearch -exact $pins [list $net_name $pin_name]] < 0} {
            lappend pins [list $net_name $pin_name]
        }
    }
    close $report
    set nets {}
    foreach name $violating {
        set net [$block findNet $name]
        if {$net eq "NULL" || [lsearch -exact $reroute $net] < 0} {
            error "antenna violation on $name, which the round did not route ($round_dir/antenna.rpt)"
        }
        lappend nets $net
    }
    set_global_routing_layer_adjustment Metal5 1.0
    global_route -start_incremental
    puts "antenna round $antenna_round: [llength $nets] nets routed again without Metal5: $violating"
    foreach entry $pins {
        lassign $entry name pin_path
        set net [$block findNet $name]
        set slash [string last / $pin_path]
        set inst [$block findInst [string map {\\ ""} [string range $pin_path 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            error "antenna report names $pin_path, which the database does not have"
        }
        set sink [$inst findITerm [string range $pin_path [expr {$slash + 1}] end]]
        lassign [driver_location $net] x0 y0
        lassign [$inst getLocation] x1 y1
        set buffer [take_spare sg13g2_buf_2 [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $net
        set repeated [odb::dbNet_create $block revision_repeat_$repeat_count]
        incr repeat_count
        [$buffer findITerm X] connect $repeated
        $sink disconnect
        $sink connect $repeated
        lappend nets $repeated
        lappend reroute $repeated
        puts "antenna round $antenna_round: [$buffer getName] repeats $name to $pin_path"
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $round_dir/congestion_antenna.rpt
    detailed_route -output_drc $round_dir/route_drc.rpt -verbose 1
    check_antennas -report_file $round_dir/antenna.rpt
}
if {[ant::antenna_violation_count] > 0} {
    error "[ant::antenna_violation_count] antenna violations on the routed nets ($round_dir/antenna.rpt)"
}

# Nothing in the base layers may have changed
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start($name)] ||
        $start($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed $name
    }
}
if {[llength $changed] > 0 || [$block getInsts] eq "" || [llength [$block getInsts]] != [array size start]} {
    error "the round changed cells: [lrange $changed 0 9]"
}

set summary [open $round_dir/cells.txt w]
puts $summary "added 0"
puts $summary "resized 0"
puts $summary "moved 0"
puts $summary "removed 0"
puts $summary "rerouted_nets [llength $reroute]"
foreach name [lsort [array names used_spares]] {
    puts $summary "used $name"
}
close $summary

write_db $round_dir/final.odb
write_def $round_dir/final.def
write_verilog $round_dir/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $round_dir/final.spef
foreach corner {slow fast} { file delete $round_dir/input_$corner.spef }
file copy -force $spare_dir/round/scan_chains.txt $round_dir/scan_chains.txt

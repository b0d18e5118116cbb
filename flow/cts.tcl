# Clock trees of lumihist: regional register trees and the clock gates under
# an own top tree, the SRAMs on a branch of their own, then balancing at the
# subtree roots and timing repair
source flow/settings.tcl

read_views {slow fast}
read_db $build_dir/scanned.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_dont_use $dont_use

# Shift paths get hold repair only with scan_en free
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_clock_gate {inst} {
    return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc location_of {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[$iterm getBBox] ne "NULL"} {
        set box [$iterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New clock buffer at a place in microns, between two nets
proc add_clock_buffer {master_name name input_net location} {
    global block dbu
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    lassign $location x y
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $output_net
}

# SRAM clock pins
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins [$inst findITerm A_CLK]
    }
}

# Loads of the core_clk port: free flops, clock gates and SRAMs
set port_net [[$block findBTerm core_clk] getNet]
set free_flops {}
set gate_pins {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_clock_gate $inst]} {
        lappend gate_pins $iterm
    } elseif {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lassign [location_of $iterm] x y
        lappend free_flops [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
    } else {
        error "core_clk reaches [$inst getName] ([[$inst getMaster] getName]), which is neither a flop nor a clock gate"
    }
}
foreach pin $sram_clock_pins {
    $pin disconnect
}

# The free flops are split into regions by k-means on their places, each
# behind a buffer of its own, so that each gets a compact tree like the
# gated ones. One tree over the whole L left its leaves 0.6 ns apart.
proc kmeans {points count} {
    set sorted [lsort -real -index 0 [lsort -real -index 1 $points]]
    set centers {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centers [lrange [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] 0 1]
    }
    for {set iteration 0} {$iteration < 50} {incr iteration} {
        set assignment {}
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centers $k] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            lappend assignment $best
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set moved {}
        foreach sum $sums center $centers {
            lassign $sum sx sy n
            lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $center}]
        }
        if {$moved eq $centers} break
        set centers $moved
    }
    return [list $centers $assignment]
}

lassign [kmeans $free_flops $clock_regions] region_centers region_of
set region_buffers {}
for {set k 0} {$k < $clock_regions} {incr k} {
    set net [add_clock_buffer $clock_region_buffer clock_region_buffer_$k $port_net [lindex $region_centers $k]]
    lappend region_buffers [$block findInst clock_region_buffer_$k]
}
foreach flop $free_flops region $region_of {
    set iterm [lindex $flop 2]
    $iterm disconnect
    $iterm connect [$block findNet clock_region_buffer_${region}_net]
}
detailed_placement

# Register trees: one per region, one per clock gate, and the bx_clk and
# sc_clk trees. The core_clk top above them is built below.
set tree_nets {}
foreach buffer $region_buffers {
    lappend tree_nets [[[output_of $buffer] getNet] getName]
}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        lappend tree_nets [[[output_of $inst] getNet] getName]
    }
}
foreach clock {bx_clk sc_clk} {
    lappend tree_nets [[[$block findBTerm $clock] getNet] getName]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr none -repair_clock_nets -clk_nets [join $tree_nets]

# Top tree of core_clk. A root buffer at the port feeds the region buffers
# and clock gates, and a second one the SRAMs, so that the SRAM clock loads
# no net of the register tree. Each branch is a
# rectilinear Steiner arborescence: the two nodes whose common corner lies
# farthest from the root are joined there, again and again, so that every
# sink is reached by a shortest path from the port. A buffer goes at each
# branch point and repeaters along each long edge.
set top_buffers 0
proc repeat_to {net from to} {
    global clock_top_buffer clock_repeater_distance top_buffers
    lassign $from fx fy
    lassign $to tx ty
    set length [expr {abs($tx - $fx) + abs($ty - $fy)}]
    set count [expr {int(floor($length / $clock_repeater_distance))}]
    for {set index 1} {$index <= $count} {incr index} {
        # horizontal leg first, which keeps a rising path out of the notch
        set walked [expr {$length * $index / ($count + 1)}]
        set first [expr {abs($tx - $fx)}]
        if {$walked <= $first} {
            set x [expr {$fx + ($tx > $fx ? 1 : -1) * $walked}]
            set y $fy
        } else {
            set x $tx
            set y [expr {$fy + ($ty > $fy ? 1 : -1) * ($walked - $first)}]
        }
        set net [add_clock_buffer $clock_top_buffer clock_top_buffer_$top_buffers $net [list $x $y]]
        incr top_buffers
    }
    return [list $net [expr {$count ? $length / ($count + 1) : $length}]]
}

proc arborescence {root sinks} {
    lassign $root rx ry
    set nodes {}
    set active {}
    foreach sink $sinks {
        lassign $sink x y iterm
        if {$x < $rx || $y < $ry} {
            error "sink [[$iterm getInst] getName] lies below or left of the clock root"
        }
        lappend active [llength $nodes]
        lappend nodes [list $x $y $iterm {}]
    }
    while {[llength $active] > 1} {
        set best -1.0
        foreach i $active {
            lassign [lindex $nodes $i] xi yi
            foreach j $active {
                if {$j <= $i} continue
                lassign [lindex $nodes $j] xj yj
                set reach [expr {min($xi, $xj) - $rx + min($yi, $yj) - $ry}]
                if {$reach > $best} {
                    set best $reach
                    set pair [list $i $j]
                }
            }
        }
        lassign $pair i j
        lassign [lindex $nodes $i] xi yi
        lassign [lindex $nodes $j] xj yj
        set active [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $active $i] $j]
        lappend active [llength $nodes]
        lappend nodes [list [expr {min($xi, $xj)}] [expr {min($yi, $yj)}] {} [list $i $j]]
    }
    return [list $nodes [lindex $active 0]]
}

# Buffers along the arborescence. A branch point close to the last buffer
# hangs its children on that buffer's net, while the fanout allows.
proc wire_up {nodes index net from since} {
    global clock_top_buffer clock_merge_distance clock_fanout_limit top_buffers
    lassign [lindex $nodes $index] x y iterm children
    lassign [repeat_to $net $from [list $x $y]] net walked
    if {$walked < [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]} {
        set since $walked
    } else {
        set since [expr {$since + $walked}]
    }
    if {$iterm ne ""} {
        $iterm connect $net
        return
    }
    set loads [llength [lsearch -all -not [lmap load [$net getITerms] {$load isOutputSignal}] 1]]
    if {$since >= $clock_merge_distance || $loads + [llength $children] - 1 > $clock_fanout_limit} {
        set net [add_clock_buffer $clock_top_buffer clock_top_buffer_$top_buffers $net [list $x $y]]
        incr top_buffers
        set since 0.0
    }
    foreach child $children {
        wire_up $nodes $child $net [list $x $y] $since
    }
}

proc build_top {net from sinks} {
    set corner [list [tcl::mathfunc::min [lindex $from 0] {*}[lmap sink $sinks {lindex $sink 0}]] \
        [tcl::mathfunc::min [lindex $from 1] {*}[lmap sink $sinks {lindex $sink 1}]]]
    lassign [arborescence $corner $sinks] nodes top
    wire_up $nodes $top $net $from 0.0
}

proc sink_of {iterm} {
    global dbu
    lassign [location_of $iterm] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
}

set register_sinks {}
foreach buffer $region_buffers {
    set input [$buffer findITerm A]
    $input disconnect
    lappend register_sinks [sink_of $input]
}
foreach iterm $gate_pins {
    $iterm disconnect
    lappend register_sinks [sink_of $iterm]
}
set sram_sinks {}
foreach iterm $sram_clock_pins {
    lappend sram_sinks [sink_of $iterm]
}

set box [[$block findBTerm core_clk] getBBox]
set port_location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 5.0}]]
set root_net [add_clock_buffer $clock_root_buffer clock_root_buffer $port_net $port_location]
build_top $root_net $port_location $register_sinks
set sram_root_net [add_clock_buffer $clock_root_buffer clock_sram_root_buffer $port_net $port_location]
build_top $sram_root_net $port_location $sram_sinks

# The builder's repair of the port net left buffers that now drive
# nothing, since every load moved to the top tree
set removed_buffers 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[output_of $inst] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed_buffers
        set found 1
    }
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Nets of a clock from its port, through buffers and clock gates
proc clock_nets {net} {
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
                ([string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                set output [output_of $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}

# The builder gives a few roots below the clock gates up to sixteen loads,
# over the kit's fanout limit. Their loads are split by location into
# groups of eight at most, each behind a buffer of its own.
set split_buffers 0
foreach clock $scan_clocks {
    foreach net [clock_nets [[$block findBTerm $clock] getNet]] {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                set box [[$iterm getInst] getBBox]
                lappend loads [list [$box xMin] [$box yMin] $iterm]
            }
        }
        if {[llength $loads] <= $clock_fanout_limit} continue
        set groups [expr {int(ceil([llength $loads] / double($clock_fanout_limit)))}]
        if {$groups > $clock_fanout_limit} {
            error "clock net [$net getName] has [llength $loads] loads, too many to split once"
        }
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set pins {}
            set x 0
            set y 0
            foreach load $group {
                lappend pins [pin_of [lindex $load 2]]
                incr x [lindex $load 0]
                incr y [lindex $load 1]
            }
            set count [llength $group]
            insert_buffer -buffer_cell $clock_split_buffer -net [get_nets [$net getName]] -load_pins $pins \
                -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
                -buffer_name clock_split_buffer_$split_buffers -net_name clock_split_$split_buffers
            incr split_buffers
        }
    }
}
estimate_parasitics -placement

# Latest rising-edge arrival at a pin, -Inf where the clock does not reach
proc latest_arrival {pin} {
    sta::worst_slack_cmd max
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return -Inf
    }
    return [sta::time_sta_ui [$path arrival]]
}

# The builder leaves a few registers on long branch nets, where their
# clock pins see a slow edge. Each gets a buffer of its own beside it. A
# tree buffer at the end of a long branch gets one halfway along it.
set sink_buffers 0
set branch_buffers 0
foreach clock $scan_clocks {
    foreach net [clock_nets [[$block findBTerm $clock] getNet]] {
        set driver [output_of_net $net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set pin [pin_of $iterm]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set box [$inst getBBox]
            set x [expr {[$box xMin] / double($dbu)}]
            set y [expr {[$box yMin] / double($dbu)}]
            if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
                if {$slew <= $clock_sink_slew} continue
                insert_buffer -buffer_cell $clock_sink_buffer -load_pins $pin -location [list $x $y] \
                    -buffer_name clock_sink_buffer_$sink_buffers -net_name clock_sink_$sink_buffers
                incr sink_buffers
            } elseif {$slew > $clock_branch_slew && $driver ne "NULL"} {
                lassign [location_of $driver] driver_x driver_y
                set x [expr {($x + $driver_x / double($dbu)) / 2.0}]
                set y [expr {($y + $driver_y / double($dbu)) / 2.0}]
                insert_buffer -buffer_cell $clock_split_buffer -load_pins $pin -location [list $x $y] \
                    -buffer_name clock_branch_buffer_$branch_buffers -net_name clock_branch_$branch_buffers
                incr branch_buffers
            }
        }
    }
}
estimate_parasitics -placement

# Flops below a tree pin, through buffers and clock gates
proc flops_below {iterm} {
    set inst [$iterm getInst]
    set output [output_of $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return {}
    }
    set flops {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master isBlock]} continue
        if {[$master findMTerm SCD] ne "NULL"} {
            lappend flops [pin_of $load]
        } else {
            lappend flops {*}[flops_below $load]
        }
    }
    return $flops
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [latest_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Balancing. Every subtree root (region buffer or clock gate) whose flops
# arrive early on average gets buffers in front of it until its mean is
# within half a stage of the latest subtree's.
set roots {}
foreach buffer $region_buffers {
    lappend roots [$buffer findITerm A]
}
foreach iterm $gate_pins {
    lappend roots $iterm
}
set root_flops {}
set root_means {}
foreach root $roots {
    set flops [flops_below $root]
    lappend root_flops $flops
    lappend root_means [mean_arrival $flops]
}
set target [tcl::mathfunc::max {*}$root_means]
set first_means $root_means
set pad_buffers 0

proc add_pads {iterm count {cell ""}} {
    global clock_pad_buffer dbu pad_buffers
    if {$cell eq ""} {
        set cell $clock_pad_buffer
    }
    lassign [location_of $iterm] x y
    for {set pad 0} {$pad < $count} {incr pad} {
        insert_buffer -buffer_cell $cell -load_pins [pin_of $iterm] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_pad_buffer_$pad_buffers -net_name clock_pad_$pad_buffers
        incr pad_buffers
    }
}

# Delay is shared where it can be. Going down the top tree from the root,
# the loads of each net that are all early by a stage or more go behind one
# buffer of their own and a chain of stages in front of it, as many as the
# least early of them can take. The same is then done on that buffer's net.
set lift_of {}
set flops_of {}
foreach root $roots mean $root_means flops $root_flops {
    dict set lift_of [pin_of $root] [expr {$target - $mean}]
    dict set flops_of [pin_of $root] $flops
}

proc roots_below {iterm} {
    global lift_of
    if {[dict exists $lift_of [pin_of $iterm]]} {
        return [list $iterm]
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return {}
    }
    set roots {}
    foreach load [[[output_of $inst] getNet] getITerms] {
        if {![$load isOutputSignal]} {
            lappend roots {*}[roots_below $load]
        }
    }
    return $roots
}

proc lift_below {iterm} {
    global lift_of
    set lifts [lmap root [roots_below $iterm] {dict get $lift_of [pin_of $root]}]
    return [expr {[llength $lifts] ? [tcl::mathfunc::min {*}$lifts] : 0.0}]
}

proc measure_lifts {iterms} {
    global lift_of flops_of target
    estimate_parasitics -placement
    foreach iterm $iterms {
        foreach root [roots_below $iterm] {
            set pin [pin_of $root]
            dict set lift_of $pin [expr {$target - [mean_arrival [dict get $flops_of $pin]]}]
        }
    }
}

set shared_pads 0
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set group {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        if {[lift_below $load] >= $clock_pad_stage} {
            lappend group $load
        }
        set inst [$load getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![dict exists $lift_of [pin_of $load]]} {
            lappend pending [[output_of $inst] getNet]
        }
    }
    if {[llength $group] < 2} continue
    set x 0.0
    set y 0.0
    foreach load $group {
        lassign [location_of $load] load_x load_y
        set x [expr {$x + $load_x / double($dbu) / [llength $group]}]
        set y [expr {$y + $load_y / double($dbu) / [llength $group]}]
    }
    insert_buffer -buffer_cell $clock_group_buffer -load_pins [lmap load $group {pin_of $load}] -location [list $x $y] \
        -buffer_name clock_pad_buffer_$pad_buffers -net_name clock_pad_$pad_buffers
    incr pad_buffers
    incr shared_pads
    set driver [[output_of_net [[lindex $group 0] getNet]] getInst]
    measure_lifts $group
    set count [expr {int(floor([tcl::mathfunc::min {*}[lmap load $group {lift_below $load}]] / $clock_pad_stage))}]
    if {$count > 0} {
        add_pads [$driver findITerm A] $count
        incr shared_pads $count
        measure_lifts $group
    }
    lappend pending [[output_of $driver] getNet]
}
set root_means [lmap flops $root_flops {mean_arrival $flops}]

# Then each root on its own, in rounds that learn the delay of a stage
set pads [lrepeat [llength $roots] 0]
set stages [lrepeat [llength $roots] $clock_pad_stage]
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set inserted 0
    set counts {}
    foreach root $roots mean $root_means stage $stages {
        set count [expr {int(floor(($target - $mean) / $stage + 0.5))}]
        set count [expr {max($count, 0)}]
        add_pads $root $count
        incr inserted $count
        lappend counts $count
    }
    if {$inserted == 0} break
    estimate_parasitics -placement
    set new_means {}
    foreach flops $root_flops mean $root_means count $counts index [lsearch -all $roots *] {
        set after [mean_arrival $flops]
        if {$count > 0} {
            lset stages $index [expr {max(($after - $mean) / $count, 0.02)}]
            lset pads $index [expr {[lindex $pads $index] + $count}]
        }
        lappend new_means $after
    }
    set root_means $new_means
}
set balance_report {}
foreach root $roots flops $root_flops before $first_means mean $root_means count $pads {
    lappend balance_report [format "%-48s mean %.3f -> %.3f ns, %d buffers, %d flops" \
        [[$root getInst] getName] $before $mean $count [llength $flops]]
}
detailed_placement
estimate_parasitics -placement

# Register mean and spread after balancing
set latencies {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    lappend latencies [latest_arrival $pin]
}
set core_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set core_spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]

# The SRAM clocks land ahead of the register mean by the planned margin.
# Each SRAM pin early by more than half a stage gets one more stage at a
# time, since the first stage in front of a pin also moves its wire.
set tap_report {}
for {set round 0} {$round < $sram_pad_rounds} {incr round} {
    set inserted 0
    foreach sram_pin $sram_clock_pins {
        set early [expr {$core_latency - [latest_arrival [pin_of $sram_pin]]}]
        if {$early - $sram_clock_early > $sram_pad_stage / 2.0} {
            add_pads $sram_pin 1 $sram_pad_buffer
            incr inserted
        }
    }
    if {$inserted == 0} break
    estimate_parasitics -placement
}
foreach sram_pin $sram_clock_pins {
    set name [[$sram_pin getInst] getName]
    set early [expr {$core_latency - [latest_arrival [pin_of $sram_pin]]}]
    lappend tap_report [format "%-22s %.3f ns ahead of the flops" $name $early]
    if {$early < $sram_clock_window_min || $early > $sram_clock_window_max} {
        puts "WARNING $name clock $early ns ahead, outside $sram_clock_window_min to $sram_clock_window_max"
    }
}
detailed_placement
estimate_parasitics -placement

set report [open $report_dir/cts.txt w]
puts $report [format "core_clk registers: mean latency %.3f ns, spread %.3f ns (slow corner, placement parasitics, before repair)" $core_latency $core_spread]
puts $report [join $balance_report "\n"]
puts $report [join $tap_report "\n"]
puts $report "$removed_buffers idle buffers removed, $top_buffers top tree buffers, $pad_buffers balancing buffers ($shared_pads shared)"
puts $report "$split_buffers buffers split clock nets over the fanout limit"
puts $report "$sink_buffers registers and $branch_buffers tree buffers on long branch nets buffered"
close $report

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set report [open $report_dir/cts.txt a]
puts $report "[llength [$block getInsts]] instances"
close $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $build_dir/cts.odb

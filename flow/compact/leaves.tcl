# Leaf balancing of lumihist_compact's core_clk tree on the extracted
# routes, between routing and the hold repair.
#
# The balance stage pads the leaves on estimated wires to within 0.30 ns.
# Extraction spread them to 0.709 ns at the slow corner on the layout of
# 90e21ac (1.907 to 2.617 ns): the long branches of u_log_1's gated subtree,
# routed partly on Metal2 and Metal3, came out up to 0.26 ns later than
# their estimate, and the short leaves of three west regions up to 0.10 ns
# earlier. This stage reads the routed database with its extracted
# parasitics at the slow corner as sign-off scales them, pads every subtree
# whose registers all lie more than a stage below the window, pads the
# SRAM clock pins back to their place ahead of the new register mean, and
# routes only the nets that it cut. The hold stage then extracts again.
source flow/settings.tcl
source flow/compact/settings.tcl
source flow/corner_spef.tcl
set round leaves
set round_dir $build_dir/leaves
file mkdir $round_dir

read_views slow
read_db $build_dir/routed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_corner_spef $build_dir/routed.spef $round_dir/input_slow.spef slow
read_spef $round_dir/input_slow.spef
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
source flow/compact/clock_pads.tcl

# Every register within this window below the latest. The pads of one
# subtree take the nearest whole number of stages, so the earliest may
# stay up to half a stage below the window.
set leaf_window 0.36

source flow/compact/round_open.tcl

# Stage delays as the balance stage's pads have them on these routes: a
# buf_2 next to the tree cell that it drives, a buf_8 next to an SRAM
# clock pin
proc pad_delays {pattern} {
    global block
    set delays {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set input [get_pins "[$inst getName]/A"]
        set output [get_pins "[$inst getName]/X"]
        lappend delays [expr {[arrival_of $output] - [arrival_of $input]}]
    }
    return $delays
}
set report [open $report_dir/leaves.txt w]
foreach {stage pattern} {clock_pad_stage clock_leaf_pad_* sram_pad_stage clock_sram_pad_*} {
    set delays [pad_delays $pattern]
    if {[llength $delays]} {
        set $stage [expr {[tcl::mathop::+ {*}$delays] / double([llength $delays])}]
        puts $report [format "%s %.3f ns, the mean of %d pads of the balance stage (%.3f to %.3f ns)" $stage \
            [set $stage] [llength $delays] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
    } else {
        puts $report [format "%s %.3f ns as set, the balance stage having placed no pad" $stage [set $stage]]
    }
}
set registers [registers]
lassign [spread $registers] low high
set mean [register_mean $registers]
puts $report [format "before: core_clk registers from %.3f to %.3f ns, spread %.3f ns, mean %.3f ns" \
    $low $high [expr {$high - $low}] $mean]

# One round. The cut nets lose their extracted parasitics, so the new
# arrivals are predicted from the stage delay and not measured again.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [list $inst [arrival_of [pin_of [$inst findITerm A_CLK]]]]
    }
}
set pads 0
set padded [pad_round $registers $leaf_window clock_tree_pad]
dict for {name count} $padded {
    puts $report "$name: $count pads in front"
}
proc stages_above {inst clock_pin} {
    global padded
    set stages 0
    foreach driver [drivers_above $inst $clock_pin] {
        if {[dict exists $padded [$driver getName]]} {
            incr stages [dict get $padded [$driver getName]]
        }
    }
    return $stages
}
set predicted {}
foreach entry $registers {
    lassign $entry inst arrival
    lappend predicted [list $inst [expr {$arrival + [stages_above $inst CLK] * $clock_pad_stage}]]
}
lassign [spread $predicted] low high
set new_mean [register_mean $predicted]
puts $report [format "after %d pads on %d tree cells, predicted: registers from %.3f to %.3f ns, spread %.3f ns, mean %.3f ns" \
    $pads [dict size $padded] $low $high [expr {$high - $low}] $new_mean]

# The SRAM clock pins back near their aim ahead of the register mean, one
# stage of the SRAM pad buffer at a time, next to the pin
set sram_taps 0
foreach entry $srams {
    lassign $entry inst arrival
    set iterm [$inst findITerm A_CLK]
    set pin [pin_of $iterm]
    set early [expr {$new_mean - $arrival - [stages_above $inst A_CLK] * $clock_pad_stage}]
    set count [expr {max(0, int(round(($early - $sram_clock_early) / $sram_pad_stage)))}]
    lassign [$iterm getAvgXY] found x y
    for {set tap 0} {$tap < $count} {incr tap} {
        insert_buffer -buffer_cell $sram_pad_buffer -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_tree_sram_pad_$sram_taps -net_name clock_tree_sram_net_$sram_taps
        [$iterm getNet] setSigType CLOCK
        incr sram_taps
    }
    puts $report [format "%-22s %.3f ns ahead of the new mean, %d pads, about %.3f ns after them" \
        [$inst getName] $early $count [expr {$early - $count * $sram_pad_stage}]]
}
puts $report "$sram_taps pads in front of SRAM clock pins"
close $report

source eco/close.tcl
file delete $round_dir/input_slow.spef

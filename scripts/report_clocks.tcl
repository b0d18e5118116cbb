# Clock trees of lumihist at one corner and mode: latency, skew, SRAM taps and slew
source flow/settings.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# The SDC's clock-path slew limit, taken as it is set
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set ::clock_slew_limit [lindex $args end-1]
    }
    sdc_set_max_transition {*}$args
}

if {[catch {
    read_views $corner
    read_db $database
    set ::clock_tree_built 1
    read_sdc constraints/lumihist_$mode.sdc
    source $platform_dir/setRC.tcl
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
    sta::worst_slack_cmd max
} message]} {
    puts "FAIL could not load $database at $corner in $mode: $message"
    exit 1
}

set block [ord::get_db_block]

proc rise_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_macro_pin {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

puts "clock report of $database at the $corner corner in $mode mode"
puts [format "%-10s %8s %8s %8s %8s %7s" clock registers min_ns mean_ns max_ns skew_ns]

# Register latency and skew per clock
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set latencies {}
    set sram_pins {}
    foreach pin [all_registers -clock $name -clock_pins] {
        if {[is_macro_pin $pin]} {
            lappend sram_pins $pin
            continue
        }
        set arrival [rise_arrival $pin]
        if {$arrival ne ""} {
            dict set latency_of $name [get_full_name $pin] $arrival
            lappend latencies $arrival
        }
    }
    if {![llength $latencies]} {
        fail "$name reaches no register"
        continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set average [mean $latencies]
    dict set mean_of $name $average
    puts [format "%-10s %8d %8.3f %8.3f %8.3f %7.3f" $name [llength $latencies] $low $average $high [expr {$high - $low}]]
    if {$high <= 0.0} {
        fail "$name has no tree: every register sees the clock at 0 ns"
    }
    if {$name eq "core_clk" && $corner eq "slow" && [info exists ::env(SPREAD_LIMIT)]
        && $high - $low > $::env(SPREAD_LIMIT)} {
        fail [format "core_clk registers spread by %.3f ns, over %.2f ns" [expr {$high - $low}] $::env(SPREAD_LIMIT)]
    }

    # SRAM clock pins are tapped ahead of the flops, a window that binds
    # at the slow corner
    foreach pin $sram_pins {
        set arrival [rise_arrival $pin]
        if {$arrival eq ""} {
            fail "[get_full_name $pin] has no clock arrival"
            continue
        }
        set early [expr {$average - $arrival}]
        puts [format "  %-36s %8.3f ns, %6.3f ns ahead of the mean" [get_full_name $pin] $arrival $early]
        if {$corner eq "slow" && $mode eq "func" &&
            ($early < $sram_clock_window_min || $early > $sram_clock_window_max)} {
            fail [format "%s is %.3f ns ahead, outside %.1f to %.1f ns" [get_full_name $pin] $early $sram_clock_window_min $sram_clock_window_max]
        }
    }
}

# Registers at the ports, per port group, against their clock's mean. A
# port reaches its register through its buffers alone.
proc buffer_through {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc port_registers {bterm} {
    set found {}
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set io [[$iterm getMTerm] getIoType]
            if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
                if {([$bterm getIoType] eq "INPUT" && $io eq "INPUT") ||
                    ([$bterm getIoType] eq "OUTPUT" && $io eq "OUTPUT")} {
                    lappend found "[$inst getName]/CLK"
                }
            } elseif {[buffer_through $iterm]} {
                if {[$bterm getIoType] eq "INPUT" && $io eq "INPUT"} {
                    lappend pending [[$inst findITerm X] getNet]
                } elseif {[$bterm getIoType] eq "OUTPUT" && $io eq "OUTPUT"} {
                    lappend pending [[$inst findITerm A] getNet]
                }
            }
        }
    }
    return $found
}

puts [format "%-12s %-8s %9s %8s %8s %10s" ports clock registers min_ns max_ns off_mean_ns]
foreach {group pattern} {
    hits hit_* results res_* registers reg_* scan_in scan_in* scan_out scan_out*
} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach key [port_registers $bterm] {
            set key [get_full_name [get_pins $key]]
            dict for {clock registers} $latency_of {
                if {[dict exists $registers $key]} {
                    dict lappend found $clock [dict get $registers $key]
                }
            }
        }
    }
    dict for {clock values} $found {
        set average [dict get $mean_of $clock]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set off [expr {max($high - $average, $average - $low)}]
        puts [format "%-12s %-8s %9d %8.3f %8.3f %10.3f" $group $clock [llength $values] $low $high $off]
    }
}

# Slew at every pin of each tree: the nets from each clock port through
# buffers and clock gates down to the register and SRAM clock pins
proc tree_nets {net} {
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
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] &&
                ![string match sg13g2_*lgcp* $master]} continue
            if {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}

if {$clock_slew_limit eq ""} {
    puts "the SDC sets no clock-path slew limit"
} else {
    puts [format "clock-path slew limit %.3f ns" $clock_slew_limit]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
            fail "clock $name has no port"
            continue
        }
        set worst 0.0
        set worst_pin ""
        set worst_sink 0.0
        set worst_sink_pin ""
        set count 0
        set over 0
        foreach net [tree_nets [$port getNet]] {
            foreach iterm [$net getITerms] {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set slew 0.0
                foreach edge {rise fall} {
                    set slew [expr {max($slew, [get_property $pin slew_max_$edge])}]
                }
                incr count
                if {[$iterm getInst] ne "NULL" && [[[$iterm getInst] getMaster] findMTerm CLK] ne "NULL" &&
                    [[$iterm getMTerm] getName] in {CLK A_CLK} && ![string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
                    if {$slew > $worst_sink} {
                        set worst_sink $slew
                        set worst_sink_pin [get_full_name $pin]
                    }
                }
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
                if {$slew > $clock_slew_limit} {
                    incr over
                    if {$over <= 10} {
                        fail [format "%s slew %.3f ns over the limit" [get_full_name $pin] $slew]
                    }
                }
            }
        }
        puts [format "%-10s %6d tree pins, %d over, worst slew %.3f ns at %s" $name $count $over $worst $worst_pin]
        puts [format "%-10s worst at a register or SRAM clock pin %.3f ns at %s" "" $worst_sink $worst_sink_pin]
        if {$over > 10} {
            fail "$name has $over tree pins over the slew limit"
        }
    }
}

if {$failures} {
    puts "report_clocks: $failures failed"
    exit 1
}
puts "report_clocks: all passed"

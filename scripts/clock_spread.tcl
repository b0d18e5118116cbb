# Register clock arrivals of the final layout at one corner, grouped by what could spread them
source flow/settings.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final.odb"}]
set views {slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}}
lassign [dict get $views $corner] cell_view sram_view
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) :
    "build/signoff/$design/parasitics/${corner}_$cell_view.spef"}]
set path_count 10
set distance_bin 250.0

# Liberty as the sign-off reads it, from the platform. Its cell library is
# revision 0.1.3, older than the kit's 0.1.4 that read_views gives the flow.
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $platform_dir/lib/sg13g2_stdcell_${corner}_$cell_view.lib
read_liberty $platform_dir/lib/${sram_master}_${corner}_$sram_view.lib
read_db $database

# The port budgets sit on the mean clock arrival, so the parasitics come
# before the SDC
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_func
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc db_iterm {pin} {
    return [[sta::sta_to_db_inst [$pin instance]] findITerm [get_name [$pin port]]]
}

proc arrival {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc kind_of {inst} {
    set name [$inst getName]
    foreach {pattern kind} {
        clkbuf_* tree delaybuf_* delay clock_split_buffer_* split clock_sink_buffer_* sink clock_branch_buffer_* branch
        clock_root_buffer root clock_top_buffer_* top clock_pad_buffer_* pad clock_region_buffer_* region
    } {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        return gate
    }
    return other
}

# Tree path of a clock pin, from the pin up to the port: the drivers, and
# for each stage its kind and whether its net carries an SRAM tap
proc tree_path {iterm} {
    set stages {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set tapped 0
        set driver NULL
        foreach load [$net getITerms] {
            if {[string match sram_clock_buffer_* [[$load getInst] getName]] || [[[$load getInst] getMaster] isBlock]} {
                set tapped 1
            }
            if {[$load isOutputSignal]} {
                set driver $load
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend stages [list $driver [kind_of $inst] $tapped]
        set input [expr {[kind_of $inst] eq "gate" ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} break
        set net [[$inst findITerm $input] getNet]
    }
    return $stages
}

proc unit_of {name} {
    if {[regexp {^([^.]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

proc value_in {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Share of the arrival variance that a grouping explains (eta squared)
proc explained {arrivals groups} {
    set average [mean $arrivals]
    set total 0.0
    set members {}
    foreach value $arrivals group $groups {
        set total [expr {$total + ($value - $average) ** 2}]
        dict lappend members $group $value
    }
    set between 0.0
    dict for {group values} $members {
        set between [expr {$between + [llength $values] * ([mean $values] - $average) ** 2}]
    }
    return [expr {$total > 0 ? $between / $total : 0.0}]
}

puts "clock spread of $database at the $corner corner, parasitics $spef"

set stage_arrival {}
foreach clock {core_clk bx_clk sc_clk} {
    lassign [center [[$block findBTerm $clock] getBBox]] root_x root_y
    set rows {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set latency [arrival $pin max]
        if {$latency eq ""} continue
        lassign [center [$inst getBBox]] x y
        set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
        set reach [expr {int($distance / $distance_bin) * int($distance_bin)}]

        # Stage delays from the port down, a stage being a driver and the wire after it
        set stages [lreverse [tree_path [db_iterm $pin]]]
        set gate free
        set subtree ""
        set tapped no
        set delays {}
        set previous 0.0
        foreach stage $stages {
            lassign $stage driver kind on_tap
            set key [$driver getId]
            if {![dict exists $stage_arrival $key]} {
                dict set stage_arrival $key [arrival [sta_pin $driver] max]
            }
            set at [dict get $stage_arrival $key]
            if {$on_tap} {
                set tapped yes
                set kind tapped
            }
            dict set delays $kind [expr {[value_in $delays $kind] + $at - $previous}]
            set previous $at
            if {$kind eq "gate"} {
                set gate gated
            }
            if {[string match clkbuf_* [[$driver getInst] getName]]} {
                regsub {^clkbuf_(leaf_|regs_)?[0-9_]*(f_)?} [[$driver getInst] getName] {} subtree
            }
            if {$kind in {region gate}} {
                set subtree [[$driver getInst] getName]
            }
        }
        dict set delays wire [expr {$latency - $previous}]
        lappend rows [list $latency $gate [unit_of [$inst getName]] [llength $stages] $reach $subtree $tapped $delays]
    }
    set rows [lsort -real -index 0 $rows]
    set count [llength $rows]
    set decile [expr {max(1, $count / 10)}]
    set arrivals [lmap row $rows {lindex $row 0}]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]

    puts ""
    puts [format "%s: %d registers, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
        $clock $count $low [mean $arrivals] $high [expr {$high - $low}]]
    puts [format "  earliest decile up to %.3f ns, latest decile from %.3f ns" \
        [lindex $arrivals [expr {$decile - 1}]] [lindex $arrivals end-[expr {$decile - 1}]]]

    # Groups by factor, with their share of each decile
    foreach {factor column} {gate 1 unit 2 levels 3 reach_um 4 subtree 5 sram_tap 6} {
        set groups [lmap row $rows {lindex $row $column}]
        puts [format "  %-9s explains %3.0f%% of the variance" $factor [expr {100 * [explained $arrivals $groups]}]]
        puts [format "    %-26s %5s %7s %7s %7s %6s %6s" group count min mean max early late]
        set members {}
        set index 0
        foreach row $rows {
            dict lappend members [lindex $row $column] [list [lindex $row 0] $index]
            incr index
        }
        set lines {}
        dict for {group entries} $members {
            set values [lmap entry $entries {lindex $entry 0}]
            set early 0
            set late 0
            foreach entry $entries {
                if {[lindex $entry 1] < $decile} {incr early}
                if {[lindex $entry 1] >= $count - $decile} {incr late}
            }
            lappend lines [list $group [llength $values] [lindex $values 0] [mean $values] [lindex $values end] \
                [expr {100.0 * $early / $decile}] [expr {100.0 * $late / $decile}]]
        }
        if {$factor in {levels reach_um}} {
            set lines [lsort -integer -index 0 $lines]
        } else {
            set lines [lsort -real -index 3 $lines]
        }
        foreach line $lines {
            puts [format "    %-26s %5d %7.3f %7.3f %7.3f %5.0f%% %5.0f%%" {*}$line]
        }
    }

    # Mean delay of each kind of stage in each decile. A stage that drives
    # a net with an SRAM tap counts as tapped whatever its cell.
    set kinds {other root top pad region tree delay gate split branch sink tapped wire}
    puts [format "  stage delay in ns %11s %7s %7s" early all late]
    foreach kind $kinds {
        set line {}
        foreach range [list [lrange $rows 0 [expr {$decile - 1}]] $rows [lrange $rows end-[expr {$decile - 1}] end]] {
            set sum 0.0
            foreach row $range {
                set sum [expr {$sum + [value_in [lindex $row 7] $kind]}]
            }
            lappend line [expr {$sum / [llength $range]}]
        }
        puts [format "    %-18s %9.3f %7.3f %7.3f" $kind {*}$line]
    }
}

# Worst paths with the latency of their launch and capture clocks. A port
# is launched or captured at the register that its budget names (the one
# nearest the mean arrival), and the STA gives no pessimism back there.
# The skew is the capture latency less the launch latency, with the
# common path's pessimism given back, and it counts in the slack with its
# sign for setup and against it for hold.
proc clock_pin {pin clock} {
    if {[$pin is_top_level_port]} {
        foreach name [array names ::clock_arrival::chosen $clock,*] {
            return $::clock_arrival::chosen($name)
        }
        return ""
    }
    set name [get_full_name [$pin instance]]
    foreach port {CLK A_CLK} {
        set found [get_pins -quiet $name/$port]
        if {[llength $found]} {
            return $found
        }
    }
    return ""
}

proc pessimism {launch capture} {
    set capture_drivers [lmap stage [tree_path [db_iterm $capture]] {[lindex $stage 0] getId}]
    foreach stage [tree_path [db_iterm $launch]] {
        set driver [lindex $stage 0]
        if {[$driver getId] in $capture_drivers} {
            set pin [sta_pin $driver]
            return [expr {[arrival $pin max] - [arrival $pin min]}]
        }
    }
    return 0.0
}

foreach {side label} {max setup min hold} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1]
    set ends [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 [expr {$path_count - 1}]]
    puts ""
    puts [format "worst %s paths at %s, core period %.3f ns" $label $corner [get_property [get_clocks core_clk] period]]
    puts [format "  %7s %7s %7s %6s %7s  %-40s %s" slack launch capture crpr skew startpoint endpoint]
    foreach end $ends {
        set start [get_property $end startpoint]
        set finish [[$end vertex] pin]
        set launch_pin [clock_pin $start [get_name [get_property $end startpoint_clock]]]
        set capture_pin [clock_pin $finish [get_name [$end target_clk]]]
        set capture [sta::time_sta_ui [$end target_clk_delay]]
        if {$launch_pin eq "" || $capture_pin eq ""} {
            set columns [list - [format %.3f $capture] - -]
        } else {
            set launch [arrival $launch_pin $side]
            set credit [expr {[$start is_top_level_port] || [$finish is_top_level_port] ? 0.0 :
                [pessimism $launch_pin $capture_pin]}]
            set skew [expr {$side eq "max" ? $capture - $launch + $credit : $capture - $launch - $credit}]
            set columns [list [format %.3f $launch] [format %.3f $capture] [format %.3f $credit] [format %.3f $skew]]
        }
        puts [format "  %7.3f %7s %7s %6s %7s  %-40s %s" [sta::time_sta_ui [$end slack]] {*}$columns \
            [get_full_name $start] [get_full_name $finish]]
    }
}

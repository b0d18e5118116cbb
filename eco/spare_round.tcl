# Spare round on the routed base database, core_clk at 10 ns
#
# Spare clusters go into the base layers at the sites that eco/spare_sites.py
# found where the logic is. Every existing cell stays where it is. Spare
# inputs are tied low, and each spare flop is clocked from an ungated leaf of
# its region's tree and reset from its domain's reset net, at nets with a
# load in hand of the fanout limit, so that a metal round can use it.
source flow/settings.tcl
source eco/settings.tcl
set eco_period 10.0
set round spare
set spare_dir build/lumihist_spare
set round_input $base_dir
set round_dir $spare_dir/round
source eco/open.tcl
source $spare_dir/sites.tcl

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

# Cluster mix
set mix {}
set stream [open eco/spare_cluster.txt]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend mix [lindex $line 0] [lindex $line 1]
}
close $stream

# Clock trees from the ports through buffers and inverters only, so that a
# spare flop never hangs behind a clock gate
proc ungated_tree {port} {
    global block
    set nets {}
    set frontier [list [[$block findBTerm $port] getNet]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
                set output Y
                if {[string match sg13g2_buf_* $master]} {
                    set output X
                }
                set child [[[$iterm getInst] findITerm $output] getNet]
                if {$child ne "NULL"} {
                    lappend next $child
                }
            }
        }
        set frontier $next
    }
    return $nets
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        return [list $x $y]
    }
    return {}
}

proc is_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

# Leaf nets of each ungated tree with room for one more load. A trunk net
# would take a flop too, but its extra load moves the arrival of every
# register below it.
set leaves {}
foreach port {core_clk bx_clk sc_clk} {
    foreach net [ungated_tree $port] {
        set flops 0
        foreach iterm [$net getITerms] {
            if {[is_flop [$iterm getInst]]} {
                incr flops
            }
        }
        if {$flops > 0 && [llength [$net getITerms]] <= $max_fanout} {
            lappend leaves [list $port $net [driver_location $net]]
        }
    }
}

proc clock_root {net} {
    global block
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        lappend flops $inst
    }
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_flop {location} {
    global flops
    set best ""
    set best_distance 1e18
    foreach inst $flops {
        set d [distance [$inst getLocation] $location]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return $best
}

# Whether a reset net is a domain's reset, that is not the raw reset port
# reached through buffers alone. The raw port feeds only the synchronizers,
# and a spare flop there would be a synchronizer stage that feeds nothing.
proc synchronized_reset {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Synchronized reset nets by clock root, with room for one more load
foreach inst $flops {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    set net [$reset getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] > $max_fanout} continue
    if {![synchronized_reset $net]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set reset_nets($root,[$net getName]) [list $net [driver_location $net]]
}

proc nearest_net {candidates location} {
    set best ""
    set best_distance 1e18
    foreach candidate $candidates {
        lassign $candidate net where
        if {[llength [$net getITerms]] > $::max_fanout} continue
        set d [distance $where $location]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

# The leaf with a sink nearest the site, and that sink
proc nearest_leaf {candidates location} {
    set best ""
    set best_distance 1e18
    foreach candidate $candidates {
        lassign $candidate net where
        if {[llength [$net getITerms]] > $::max_fanout} continue
        foreach iterm [$net getITerms] {
            set d [distance [[$iterm getInst] getLocation] $location]
            if {$d < $best_distance} {
                set best [list $net [[$iterm getInst] getLocation]]
                set best_distance $d
            }
        }
    }
    return $best
}

# Cell offsets around a site, five rows of up to four cells, so that the
# legalizer only has to find gaps nearby
proc offset {index} {
    global dbu
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    list [expr {round(($column - 1.5) * 8.0 * $dbu)}] [expr {round(($row - 2) * 3.78 * $dbu)}]
}

# A spare flop lies within this of a sink of its clock leaf
set flop_leaf_reach 40.0

set tie_master [$db findMaster sg13g2_tielo]
set inventory {}
foreach site $spare_sites {
    lassign $site cluster x y
    set centre [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set low_inputs {}
    set index 0
    set flop ""
    foreach {member master_name} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name for the spare $member"
        }
        set inst [odb::dbInst_create $block $master spare_${cluster}_$member]
        lassign [offset $index] dx dy
        $inst setLocation [expr {[lindex $centre 0] + $dx}] [expr {[lindex $centre 1] + $dy}]
        $inst setPlacementStatus PLACED
        incr index
        lappend inventory [list $cluster $master_name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK RESET_B}} continue
            lappend low_inputs $iterm
        }
        if {[is_flop $inst]} {
            set flop $inst
        }
    }

    # Ties, eight inputs each
    set ties [expr {([llength $low_inputs] + $max_fanout - 1) / $max_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master spare_${cluster}_tielo$tie]
        lassign [offset $index] dx dy
        $inst setLocation [expr {[lindex $centre 0] + $dx}] [expr {[lindex $centre 1] + $dy}]
        $inst setPlacementStatus PLACED
        incr index
        set net [odb::dbNet_create $block spare_${cluster}_low$tie]
        [$inst findITerm L_LO] connect $net
        foreach iterm [lrange $low_inputs [expr {$tie * $max_fanout}] [expr {$tie * $max_fanout + $max_fanout - 1}]] {
            $iterm connect $net
        }
    }

    # Flop clock and reset from the region's tree, at the nearest net with room
    if {$flop ne ""} {
        set root [clock_root [[[nearest_flop $centre] findITerm CLK] getNet]]
        if {$root eq ""} {
            error "no clock root for the flops around $cluster"
        }
        set candidates {}
        foreach leaf $leaves {
            lassign $leaf port net where
            if {$port eq $root} {
                lappend candidates [list $net $where]
            }
        }
        lassign [nearest_leaf $candidates $centre] clock_net sink
        if {$clock_net eq ""} {
            error "no leaf net of $root with room near $cluster"
        }
        [$flop findITerm CLK] connect $clock_net

        # A flop far from its leaf goes beside the leaf's nearest sink, since
        # a long clock wire slows its edge past the clock slew limit
        set flop_distance [distance [$flop getLocation] $sink]
        if {$flop_distance > round($flop_leaf_reach * $dbu)} {
            $flop setLocation {*}$sink
            puts "spare $cluster: flop moved [format %.1f [expr {$flop_distance / double($dbu)}]] um to its clock leaf"
        }
        set candidates {}
        foreach key [array names reset_nets $root,*] {
            lappend candidates $reset_nets($key)
        }
        set reset_net [nearest_net $candidates [$flop getLocation]]
        if {$reset_net eq ""} {
            error "no reset net of the $root domain with room near $cluster"
        }
        [$flop findITerm RESET_B] connect $reset_net
        puts "spare $cluster: flop on $root leaf [$clock_net getName], reset [$reset_net getName]"
    }
}
global_connect
puts "spare round: [llength $spare_sites] clusters, [llength $inventory] spare cells"

source eco/close.tcl

# Inventory by region and type, from the placed clusters
set counts [dict create]
foreach entry $inventory {
    lassign $entry cluster master
    regsub {[0-9]+$} $cluster {} region
    dict incr counts "$region $master"
}
set stream [open $round_dir/spare_inventory.txt w]
puts $stream "# Generated by eco/spare_round.tcl: spare cells by region and master"
foreach key [lsort [dict keys $counts]] {
    puts $stream "$key [dict get $counts $key]"
}
close $stream
file copy -force $base_dir/reports/scan_chains.txt $round_dir/scan_chains.txt

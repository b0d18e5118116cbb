# Spare clusters of lumihist_compact, placed where the logic is after scan
# stitching and before the clock tree
source flow/settings.tcl
source flow/compact/settings.tcl
read_views
read_db $build_dir/scanned.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sites from the placed logic
write_def $build_dir/scanned.def
exec python3 eco/spare_sites.py --def $build_dir/scanned.def --reach $spare_reach --count $spare_clusters \
    --default-region west --tcl $build_dir/spare_sites.tcl >@ stdout
source $build_dir/spare_sites.tcl
file delete $build_dir/scanned.def

# Cluster mix
set mix {}
set stream [open $spare_cluster_file]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend mix [lindex $line 0] [lindex $line 1]
}
close $stream

proc is_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Port behind a net, through buffers, inverters and clock gates
proc root_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# A domain's reset is a net driven by logic, not the raw reset port through
# buffers, which feeds only the reset synchronizers
proc synchronized_reset {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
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

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Flops with their clock port, and reset nets with a load in hand by port
set flops {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set port [root_port [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst $port]
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    set net [$reset getNet]
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $spare_max_fanout} continue
    if {[synchronized_reset $net]} {
        set reset_nets($port,[$net getName]) $net
    }
}

proc nearest_flop {location} {
    global flops
    set best ""
    set best_distance 1e18
    foreach entry $flops {
        set d [distance [[lindex $entry 0] getLocation] $location]
        if {$d < $best_distance} {
            set best $entry
            set best_distance $d
        }
    }
    return $best
}

proc nearest_reset {port location} {
    global reset_nets spare_max_fanout
    set best ""
    set best_distance 1e18
    foreach key [lsort [array names reset_nets $port,*]] {
        set net $reset_nets($key)
        if {[llength [$net getITerms]] > $spare_max_fanout} continue
        foreach iterm [$net getITerms] {
            set d [distance [[$iterm getInst] getLocation] $location]
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    return $best
}

# Cell offsets around a site, five rows of up to four cells, so that the
# legalizer only has to find gaps nearby
proc offset {index} {
    global dbu row_height
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    list [expr {round(($column - 1.5) * 8.0 * $dbu)}] [expr {round(($row - 2) * $row_height * $dbu)}]
}

proc place_at {inst centre index} {
    lassign [offset $index] dx dy
    $inst setLocation [expr {[lindex $centre 0] + $dx}] [expr {[lindex $centre 1] + $dy}]
    $inst setPlacementStatus PLACED
}

# Clusters. Inputs go to tie cells, eight to a tie, outputs stay open, and
# each flop hangs on the bx_clk port at the input stage and on the core_clk
# port elsewhere, so that the tree gives it a leaf, with its domain's reset.
set tie_master [$db findMaster [lindex $tie_low 0]]
set spare_cells 0
set tie_cells 0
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
        place_at $inst $centre $index
        incr index
        incr spare_cells
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[[$iterm getMTerm] getName] in {CLK RESET_B}} continue
            lappend low_inputs $iterm
        }
        if {[is_flop $inst]} {
            set flop $inst
        }
    }

    set ties [expr {([llength $low_inputs] + $spare_max_fanout - 1) / $spare_max_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master spare_${cluster}_tielo$tie]
        place_at $inst $centre $index
        incr index
        incr tie_cells
        set net [odb::dbNet_create $block spare_${cluster}_low$tie]
        [$inst findITerm [lindex $tie_low 1]] connect $net
        set first [expr {$tie * $spare_max_fanout}]
        foreach iterm [lrange $low_inputs $first [expr {$first + $spare_max_fanout - 1}]] {
            $iterm connect $net
        }
    }

    if {$flop ne ""} {
        set port [expr {[lindex [nearest_flop $centre] 1] eq "bx_clk" ? "bx_clk" : "core_clk"}]
        [$flop findITerm CLK] connect [[$block findBTerm $port] getNet]
        set reset_net [nearest_reset $port $centre]
        if {$reset_net eq ""} {
            error "no reset net of the $port domain with a load in hand"
        }
        [$flop findITerm RESET_B] connect $reset_net
        puts "spare $cluster: flop on $port, reset [$reset_net getName]"
    }
}

# Supplies first, since the new cells have none, then legalization
global_connect
detailed_placement
check_placement -verbose
puts "spares: [llength $spare_sites] clusters, $spare_cells spare cells, $tie_cells tie cells"

set report [open $report_dir/spares.txt w]
puts $report "[llength $spare_sites] clusters, $spare_cells spare cells, $tie_cells tie cells"
foreach site $spare_sites {
    puts $report [format "%-12s %9.2f %9.2f" {*}$site]
}
close $report
write_db $build_dir/spares.odb
write_def $build_dir/spares.def

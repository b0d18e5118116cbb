# Checks that the L and the compact floorplan share, run at the caller's level

check routing-layers {
    set levels [lmap name $plan_signal_layers {expr {[[$tech findLayer $name] getRoutingLevel]}}]
    if {[$block getMinRoutingLayer] < 1 || [$block getMaxRoutingLayer] < 1} {
        fail "the database sets no signal routing layers"
    }
    set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
    set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    if {$low ni $plan_signal_layers || $high ni $plan_signal_layers} {
        fail "signals routed on $low to $high"
    }
    foreach {first last} [list [$block getMinLayerForClock] [$block getMaxLayerForClock]] {
        if {$first < [lindex $levels 0] || $last > [lindex $levels end]} {
            fail "clocks routed beyond [lindex $plan_signal_layers end]"
        }
    }
    foreach term [$block getBTerms] {
        set supply [expr {[[$term getNet] getSigType] in {POWER GROUND}}]
        set allowed [expr {$supply ? $plan_supply_pin_layers : $plan_pin_layers}]
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni $allowed} {
                    fail "port [$term getName] has a pin on $layer"
                }
                set direction [[$shape getTechLayer] getDirection]
                if {!$supply && [string match hit_* [$term getName]] && $direction ne "HORIZONTAL"} {
                    fail "west port [$term getName] is on the vertical layer $layer"
                }
            }
        }
    }
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr wired
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $plan_signal_layers} {
                fail "net [$net getName] is routed on [$layer getName]"
            }
        }
    }
    format "signals on %s to %s, pins on %s to %s, supply pins on %s, %d routed nets" $low $high \
        [lindex $plan_pin_layers 0] [lindex $plan_pin_layers end] $plan_supply_pin_layers $wired
}

check macro-supply-vias {
    set vias {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            fail "no net $net_name"
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                if {[[$via getBottomLayer] getName] eq "Metal4"} {
                    lappend vias $net_name [box_of $shape]
                }
            }
        }
    }
    set ports 0
    set missing {}
    foreach inst $macros {
        set macro_box [box_of [$inst getBBox]]
        set local {}
        foreach {net_name box} $vias {
            if {[overlaps $box $macro_box]} {
                lappend local $net_name $box
            }
        }
        foreach {pin net_name} $plan_supply_ports {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                fail "[$inst getName] has no $pin"
            }
            if {[[$iterm getNet] getName] ne $net_name} {
                fail "[$inst getName]/$pin is on [[$iterm getNet] getName], planned $net_name"
            }
            set bare 0
            foreach {layer rect} [join [$iterm getGeometries]] {
                if {[$layer getName] ne "Metal4"} continue
                incr ports
                set found 0
                foreach {via_net box} $local {
                    if {$via_net eq $net_name && [overlaps $box [box_of $rect]]} {
                        set found 1
                        break
                    }
                }
                if {!$found} {
                    incr bare
                }
            }
            if {$bare} {
                lappend missing "[$inst getName]/$pin $bare"
            }
        }
    }
    if {[llength $missing]} {
        fail "ports without a via: [join $missing {, }]"
    }
    format "%d supply ports of %d macros, each with a via to Metal5" $ports [llength $macros]
}

check scan-flops {
    set scan 0
    set plain {}
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $cell]} {
            incr scan
        } elseif {[string match sg13g2_df* $cell]} {
            lappend plain [$inst getName]
        }
    }
    if {[llength $plain]} {
        fail "[llength $plain] flops without scan, e.g. [lindex $plain 0]"
    }
    if {$scan == 0} {
        fail "no scan flops"
    }
    foreach direction {in out} {
        for {set chain 0} {$chain < 10} {incr chain} {
            if {[$block findBTerm "scan_${direction}\[$chain\]"] eq "NULL"} {
                fail "no port scan_${direction}\[$chain\]"
            }
        }
    }
    format "%d flops, every one a scan flop; ten chains of scan ports" $scan
}

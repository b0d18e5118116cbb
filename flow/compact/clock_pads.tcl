# Leaf balancing of the core_clk registers of lumihist_compact, shared by
# the balance stage (estimated wires) and the closing round (extracted
# routes). The caller sets dbu and reads the parasitics; arrivals are the
# worst rising arrivals that the loaded views give.

proc arrival_of {pin} {
    return [get_property $pin arrival_max_rise]
}

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_register {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# The chain of tree cells above a register's clock pin (or another clock
# pin of the cell), from its leaf driver up to the port
proc drivers_above {inst {clock_pin CLK}} {
    set chain {}
    set net [[$inst findITerm $clock_pin] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        lappend chain $driver
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $chain
}

# Registers of core_clk with their arrival
proc registers {} {
    set found {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![is_register $inst]} continue
        set arrival [arrival_of $pin]
        if {$arrival eq ""} continue
        lappend found [list $inst $arrival]
    }
    return $found
}

# Earliest and latest register below each tree cell
proc extremes {registers} {
    set earliest {}
    set latest {}
    foreach entry $registers {
        lassign $entry inst arrival
        foreach driver [drivers_above $inst] {
            set name [$driver getName]
            if {![dict exists $earliest $name] || $arrival < [dict get $earliest $name]} {
                dict set earliest $name $arrival
            }
            if {![dict exists $latest $name] || $arrival > [dict get $latest $name]} {
                dict set latest $name $arrival
            }
        }
    }
    return [list $earliest $latest]
}

proc spread {registers} {
    set arrivals [lmap entry $registers {lindex $entry 1}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc register_mean {registers} {
    set arrivals [lmap entry $registers {lindex $entry 1}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# count pad buffers in front of one input of a tree cell, at the cell, each
# on a net of its own named from prefix (a clock net, as the net it cuts)
proc add_pads {inst pin count prefix} {
    global clock_pad_buffer pads dbu
    lassign [$inst getLocation] x y
    for {set pad 0} {$pad < $count} {incr pad} {
        insert_buffer -buffer_cell $clock_pad_buffer -load_pins [get_pins "[$inst getName]/$pin"] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${prefix}_$pads -net_name ${prefix}_net_$pads
        incr pads
    }
}

# One round of padding, from the top of the tree down. Going down each
# register's chain, the first cell whose registers are all early by a
# stage or more below the window, and whose latest can take the stages,
# gets them in front of its input, so that delay is shared where it can
# be. Returns the padded cells with their stage counts.
proc pad_round {registers window prefix} {
    global clock_pad_stage
    lassign [spread $registers] low high
    set floor [expr {$high - $window}]
    lassign [extremes $registers] earliest latest
    set padded {}
    foreach entry $registers {
        lassign $entry inst arrival
        if {$arrival >= $floor} continue
        foreach driver [lreverse [drivers_above $inst]] {
            set name [$driver getName]
            if {[string match clock_root_buffer* $name] || [string match clock_top_buffer* $name]} continue
            if {[dict exists $padded $name]} break
            if {![dict exists $earliest $name]} continue
            set need [expr {int(ceil(($floor - [dict get $earliest $name]) / $clock_pad_stage - 0.5))}]
            set room [expr {int(floor(($high - [dict get $latest $name]) / $clock_pad_stage))}]
            if {$need < 1 || $room < $need} continue
            set pin [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]
            add_pads $driver $pin $need $prefix
            dict set padded $name $need
            break
        }
    }
    return $padded
}

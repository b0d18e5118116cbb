# Timing round at 110 MHz on a routed database of either outline, made
# under the late-change rules: cells are resized, buffered or moved, and
# only their nets are routed again
source flow/settings.tcl
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "compact"} {
    source flow/compact/settings.tcl
}
source eco/settings.tcl
set eco_period 9.091
set round $::env(ROUND)
set round_input $::env(ROUND_INPUT)
set round_dir $::env(ROUND_DIR)

source eco/open.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $round_dir/electrical_before.txt

# Spares stay free for metal revisions, and registers, clock gates and tree
# buffers keep their masters, so that the tree's slews and the SRAM taps
# stay as the base measured them
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$inst getName]
    set sequential [expr {[$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]}]
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
            break
        }
    }
    if {[string match spare_* $name] || $sequential || $on_clock} {
        lappend kept $name
    }
}
puts "round $round: [llength $kept] cells kept as they are"
set_dont_touch [get_cells $kept]

# Setup on the paths under the margin by the kit's Liberty, which reads
# about 0.25 ns worse than sign-off's here, then hold with the rounds'
# margin. Buffers already in place stay, so that no start cell is removed.
repair_timing -setup -setup_margin 0.08 -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $round_dir/electrical_after.txt
unset_dont_touch [get_cells $kept]

source eco/close.tcl

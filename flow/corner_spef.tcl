# Parasitics by corner. The kit's extraction rules hold one nominal corner,
# and sign-off times the slow corner with 12% more wire capacitance and the
# fast one with 12% less. The ECO rounds and the views read theirs the same
# way, so that their slack is sign-off's.
set spef_cap_scale(slow) 1.12
set spef_cap_scale(typ) 1.0
set spef_cap_scale(fast) 0.88

# A copy of a nominal SPEF with its capacitance unit scaled for one corner
proc write_corner_spef {source target corner} {
    global spef_cap_scale
    set input [open $source r]
    set output [open $target w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
            set line "*C_UNIT $spef_cap_scale($corner) PF"
            set scaled 1
        }
        puts $output $line
    }
    close $input
    close $output
    if {!$scaled} {
        error "$source has no *C_UNIT 1 PF line to scale"
    }
}

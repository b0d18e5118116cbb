# Settings of the 104 MHz timing ECO on the routed base database

set eco_period 9.615
set base_dir build/lumihist
set eco_dir build/lumihist_eco

# The rounds run at a fixed thread count, so that make repeats them
# exactly whatever the machine
set eco_threads 4

# Sign-off times the slow corner with 12% more wire capacitance than the
# extraction rules give, and the fast corner with 12% less. The rounds read
# their parasitics the same way, so that their slack is sign-off's.
set spef_cap_scale(slow) 1.12
set spef_cap_scale(fast) 0.88
set spef_cap_scale(typ) 1.0

# Repair margins over the sign-off's own bars
set eco_setup_margin 0.08
set eco_hold_margin 0.04

# Delay cells that the route stage put on paths that later became setup
# critical. A cell whose hold slack exceeds this keeps its place but gets
# the shortest delay cell of the kit.
set delay_cells {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set short_delay_cell sg13g2_dlygate4sd1_1
set delay_cell_hold_slack 0.25

# The specification's cap on the cells that the ECO may add, resize or move
set eco_cell_share 0.04

# A copy of a SPEF with its capacitance unit scaled for one corner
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

# Constraints of one mode, flattened against a finished database
source flow/settings.tcl
set view_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set mode $::env(MODE)

# The port budgets go to the register nearest the mean clock arrival at
# every corner, so all three corners are loaded with their parasitics
set corners {slow typ fast}
read_views $corners
read_db $view_db/final.odb
foreach corner $corners {
    read_spef -corner $corner $view_dir/lumihist_$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/lumihist_$mode.sdc
set sdc $view_dir/lumihist_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc

# Companion for the timing models. write_timing_model sets its own zero
# input delays and takes out the port budgets, loads and derates, but it
# would count the buffer that drives each clock port into every arc, so
# set_driving_cell is left out. The port budgets are left out too, since
# OpenSTA crashes when an input delay with a reference pin is replaced.
set left_out {set_driving_cell set_input_delay set_output_delay}
set source [open $sdc]
set model [open $view_dir/lumihist_${mode}_model.sdc w]
set dropped {}
foreach command $left_out {
    dict set dropped $command 0
}
while {[gets $source line] >= 0} {
    set command [lindex [split $line] 0]
    if {$command in $left_out} {
        dict incr dropped $command
        continue
    }
    foreach other $left_out {
        if {[string first $other $line] >= 0} {
            error "views_sdc: $other inside another command in $sdc"
        }
    }
    puts $model $line
}
close $source
close $model
dict for {command count} $dropped {
    if {$count == 0} {
        error "views_sdc: no $command found in $sdc"
    }
}
set period [format %g [get_property [get_clocks core_clk] period]]
puts "views_sdc: $mode at a core period of $period ns, left out of the model SDC: $dropped"

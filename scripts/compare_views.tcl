# Port timing of a finished database at one corner, in the terms of its Liberty model
source flow/settings.tcl
set view_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set corner $::env(CORNER)
set table_file $::env(TABLE)

read_views $corner
read_db $view_db/final.odb
read_spef $view_dir/lumihist_$corner.spef
read_sdc $view_dir/lumihist_func_model.sdc

# The model is written without derates, from zero input delays
unset_timing_derate

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}

# The model's input delays belong to no clock, and OpenSTA reports no
# check from such a start. Each input gets a zero delay on every clock
# here, and only paths that start and end on the same clock are read, so
# that no crossing exception between the clocks applies, as in the model.
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay $inputs
}

# Launching clock of a data path, from its search tag
proc source_clock {path_end} {
    if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [[$path_end path] tag] -> clock]} {
        error "compare_views: no launching clock in the tag [[$path_end path] tag]"
    }
    return $clock
}

# Every output gets a zero output delay on each clock, and each
# clock-to-output path is read against its own launching clock
set outputs [all_outputs]
foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock -add_delay $outputs
}

set table [open $table_file w]
puts $table "# port\tkind\tclock\ttransition\tns"

# Setup and hold margins as write_timing_model takes them: data arrival
# against the register's clock arrival and its check, worst over endpoints
foreach port $inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        foreach {path_delay kind} {max setup min hold} {
            set worst [dict create]
            foreach path_end [find_timing_paths -${transition}_from $port -path_delay $path_delay \
                                  -group_path_count 100000 -endpoint_path_count 6] {
                if {[$path_end is_output_delay] || [$path_end target_clk] eq "NULL"} continue
                if {[source_clock $path_end] ne [get_name [$path_end target_clk]]} continue
                set arrival [$path_end data_arrival_time]
                set clock_delay [$path_end target_clk_delay]
                set check [$path_end margin]
                if {$kind eq "setup"} {
                    set margin [expr {$arrival - $clock_delay + $check}]
                } else {
                    set margin [expr {$clock_delay - $arrival + $check}]
                }
                set key [get_name [$path_end target_clk]],[[$path_end target_clk_edge] transition]
                if {![dict exists $worst $key] || $margin > [dict get $worst $key]} {
                    dict set worst $key $margin
                }
            }
            dict for {key margin} $worst {
                lassign [split $key ,] clock edge
                set edge [string map {^ rising v falling} $edge]
                puts $table "$name\t${kind}_$edge\t$clock\t$transition\t[format %.5f [sta::time_sta_ui $margin]]"
            }
        }
    }
}

# Clock to output, the latest arrival at the port from each clock's
# rising edge, at the SDC's port load
foreach port $outputs {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
        foreach transition {rise fall} {
            set latest ""
            foreach path_end [find_timing_paths -from $clock -${transition}_to $port -path_delay max \
                                  -group_path_count 10 -endpoint_path_count 10] {
                if {[get_name [$path_end target_clk]] ne [get_name $clock]} continue
                if {[source_clock $path_end] ne [get_name $clock]} continue
                set arrival [$path_end data_arrival_time]
                if {$latest eq "" || $arrival > $latest} {
                    set latest $arrival
                }
            }
            if {$latest ne ""} {
                puts $table "$name\trising_edge\t[get_name $clock]\t$transition\t[format %.5f [sta::time_sta_ui $latest]]"
            }
        }
    }
}
close $table

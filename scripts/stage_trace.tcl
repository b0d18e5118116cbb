# Runs one flow stage and writes a digest of the database after each
# database-changing command, so that two runs of the stage can be compared
# command by command. STAGE names the stage script and TRACE the digest
# file. The stage script itself is read unchanged.
set stage_script $::env(STAGE)
set trace_file $::env(TRACE)
set trace [open $trace_file w]
set trace_step 0

# Digest of placement and wiring: the DEF as written, and the global route
# guides, which the DEF leaves out
proc trace_digest {label} {
    global trace trace_step
    incr trace_step
    set block [ord::get_db_block]
    set def /tmp/stage_trace_[pid].def
    write_def $def
    set def_hash [lindex [exec sha256sum $def] 0]
    file delete $def
    set guides {}
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$net getName] [[$guide getLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set guide_hash [lindex [exec sha256sum << [join [lsort $guides] \n]] 0]
    set insts [llength [$block getInsts]]
    set nets [llength [$block getNets]]
    puts $trace [format "%03d %-28s insts %6d nets %6d def %s guides %s" $trace_step $label $insts $nets \
        [string range $def_hash 0 15] [string range $guide_hash 0 15]]
    flush $trace
}

# Each traced command runs as before and is followed by a digest
foreach command {global_route repair_design repair_timing detailed_placement repair_antennas
    filler_placement remove_fillers detailed_route global_connect repair_tie_fanout global_placement} {
    if {[info commands ::$command] eq ""} {
        continue
    }
    rename ::$command ::traced_$command
    proc ::$command {args} [format {
        set result [uplevel 1 [list ::traced_%s {*}$args]]
        trace_digest [string trim "%s [lrange $args 0 1]"]
        return $result
    } $command $command]
}

source $stage_script
close $trace

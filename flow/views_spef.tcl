# Parasitics of a finished database for the slow, typ and fast views
source flow/settings.tcl
source flow/corner_spef.tcl
set view_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)

read_views slow
read_db $view_db/final.odb

# Rule corners by view. The kit's rules hold one corner (model 0), so the
# three views share it. A rules file with more corners stops the run until
# they are mapped here, the largest RC to slow and the smallest to fast.
set rule_corner_of {slow 0 typ 0 fast 0}

set count -1
set models ""
set rules [open $extraction_rules]
while {[gets $rules line] >= 0} {
    if {[regexp {^DensityRate\s+(\d+)\s+(.*)$} $line -> count models]} break
}
close $rules
set models [string trim $models]
if {[llength $models] != $count} {
    error "views_spef: cannot read the corners of $extraction_rules"
}
if {[lsort -unique [dict values $rule_corner_of]] ne [lsort -integer $models]} {
    error "views_spef: $extraction_rules holds rule corners {$models}, the views take {[dict values $rule_corner_of]}"
}

# One extraction a rule corner, written for each view that takes it
foreach model [lsort -unique [dict values $rule_corner_of]] {
    define_process_corner -ext_model_index $model X
    extract_parasitics -ext_model_file $extraction_rules
    dict for {corner index} $rule_corner_of {
        if {$index != $model} continue
        write_spef $view_dir/lumihist_nominal.spef
        write_corner_spef $view_dir/lumihist_nominal.spef $view_dir/lumihist_$corner.spef $corner
        file delete $view_dir/lumihist_nominal.spef
        puts "views_spef: $corner view from rule corner $model, capacitance scaled by $spef_cap_scale($corner)"
    }
}

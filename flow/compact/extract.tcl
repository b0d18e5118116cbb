# Parasitics of a routed lumihist_compact database: by default the hold
# stage's, for the closing round. Extraction drops the router's patches, so
# it runs in a session of its own. EXTRACT_DB and EXTRACT_SPEF name another
# database and its SPEF.
source flow/settings.tcl
source flow/compact/settings.tcl
set database [expr {[info exists ::env(EXTRACT_DB)] ? $::env(EXTRACT_DB) : "$build_dir/hold.odb"}]
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$build_dir/eco/input.spef"}]
read_views
read_db $database
file mkdir [file dirname $spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef

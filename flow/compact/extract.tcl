# Parasitics of the routed lumihist_compact database, for the closing round.
# Extraction drops the router's patches, so it runs in a session of its own.
source flow/settings.tcl
source flow/compact/settings.tcl
read_views
read_db $build_dir/hold.odb
file mkdir $build_dir/eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco/input.spef

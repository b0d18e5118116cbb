# Final database, DEF, netlist and parasitics of lumihist
source flow/settings.tcl
read_views {slow fast}
read_db $build_dir/hold.odb

# The router's checker runs afresh on the whole layout
check_placement -verbose
check_antennas -report_file $report_dir/final_antenna.rpt

# Written ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Parasitics for the timing reports, one file per corner of the rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef

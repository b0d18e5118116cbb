# Liberty timing model of a finished database at one corner
source flow/settings.tcl
set view_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set corner $::env(CORNER)

# One corner a session. With several loaded, write_timing_model gives the
# fast view the slow clock-to-output, which would hide hold at the top.
read_views $corner
read_db $view_db/final.odb
read_spef $view_dir/lumihist_$corner.spef
read_sdc $view_dir/lumihist_func_model.sdc

write_timing_model -library_name lumihist_$corner -cell_name lumihist $view_dir/lumihist_$corner.lib

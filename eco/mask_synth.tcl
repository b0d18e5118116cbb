# Synthesis of the patched copy of lumihist for the mask ECO
#
# We run the frozen synthesis script unchanged, with only its build folder
# moved to the patched copy's, so that logic the patch leaves alone is mapped
# as in the base netlist.
set script [read [open flow/synth.tcl]]
set settings "source flow/settings.tcl"
set moved "$settings\nset build_dir \$::env(MASK_BUILD)\nset report_dir \$build_dir/reports"
if {[string first $settings $script] < 0} {
    error "flow/synth.tcl no longer sources $settings"
}
eval [string map [list $settings $moved] $script]

# Synthesis of lumihist with Yosys
yosys -import
source flow/settings.tcl
file mkdir $build_dir $report_dir

set period_ps [expr {round(1000.0 * $abc_target_ns)}]

# Sources and cell views
foreach lib $liberty(slow) {
    read_liberty -lib $lib
}
read_slang --threads $threads --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Flat synthesis with Kogge-Stone carry lookahead in the adders. Booth
# multipliers made the log converter 0.4 ns slower, so they stay off.
synth -top $design -flatten -extra-map $adder_map -noabc

# Assertions and prints belong to simulation
chformal -remove
delete t:\$print
opt_clean -purge

# Registers keep their RTL names, so the proofs match them one to one
splitnets
yosys rename -wire t:\$_*DFF*

# Scan flops from the start
dfflegalize -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01 -cell \$_DFF_P_ 01
techmap -map flow/scan_flops.v
opt_clean

# Every SCE joins scan_en until the chains are stitched
yosys cd $design
foreach cell [split [string trim [tee -q -s result.string select -list t:$scan_flop t:$scan_flop_set]] "\n"] {
    connect -port [lindex [split $cell /] end] SCE scan_en
}
yosys cd

# Mapping for delay. The script leaves buffering to placement, so the
# cell counts below hold no ABC buffers.
setundef -zero
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
abc -script $abc_script -liberty [lindex $liberty(slow) 0] {*}$dont_use_args \
    -constr $build_dir/abc.constr -D $period_ps
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
opt_clean -purge

# Reports and netlist
tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib $liberty(slow) {
    lappend stat_libs -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

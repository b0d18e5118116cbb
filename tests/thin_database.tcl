# Copy of the placed database with every second standard cell removed, for the cell count's self-test
set source_db [expr {[info exists ::env(CELLS_DB)] ? $::env(CELLS_DB) : "build/lumihist/placed.odb"}]
set thinned_db [expr {[info exists ::env(THINNED_DB)] ? $::env(THINNED_DB) : "build/checks/cells/thinned.odb"}]

read_db $source_db
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [incr index] % 2 == 0} {
        odb::dbInst_destroy $inst
    }
}
file mkdir [file dirname $thinned_db]
write_db $thinned_db

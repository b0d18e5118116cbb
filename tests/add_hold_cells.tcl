# Copy of the database with delay cells named as hold repair names them, for the hold count's self-test
set source_db [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "build/lumihist/final.odb"}]
set padded_db [expr {[info exists ::env(PADDED_DB)] ? $::env(PADDED_DB) : "build/checks/hold/padded.odb"}]
scan $::env(HOLD_CELLS_LIMIT) %d limit

read_db $source_db
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set count 0
set last 0
foreach inst [$block getInsts] {
    if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
        incr count
        set last [expr {max($last, [scan $number %d])}]
    }
}

# Add at least one cell, so the count is tested even where the database is already over the limit
set added 0
while {$added == 0 || $count <= $limit} {
    odb::dbInst_create $block $master hold[incr last]
    incr added
    incr count
}
file mkdir [file dirname $padded_db]
write_db $padded_db
puts "ADDED $added [$master getName], $count hold cells in all"

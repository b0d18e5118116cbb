# Delay cells of hold repair in lumihist, per master, against a limit
set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "build/lumihist/final.odb"}]

# Take the limit as text and read it as decimal, since expr turns 1e3 into 1000.0 and 0753 into 491
set limit ""
if {[info exists ::env(HOLD_CELLS_LIMIT)]} {
    set limit $::env(HOLD_CELLS_LIMIT)
}
if {![regexp {^[0-9]+$} $limit]} {
    puts "FAIL hold-cells HOLD_CELLS_LIMIT '$limit' is not a count"
    exit 1
}
scan $limit %d limit

if {![file isfile $database]} {
    puts "FAIL hold-cells $database is missing"
    exit 1
}
if {[catch {read_db $database} message]} {
    puts "FAIL hold-cells could not read $database: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL hold-cells $database holds no design"
    exit 1
}
set instances [$block getInsts]
if {[llength $instances] == 0} {
    puts "FAIL hold-cells $database holds no instances"
    exit 1
}

# repair_timing -hold names the cells it inserts hold<number>
set counts [dict create]
set total 0
foreach inst $instances {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict incr counts [[$inst getMaster] getName]
        incr total
    }
}

foreach master [lsort [dict keys $counts]] {
    puts [format "     %-24s %6d" $master [dict get $counts $master]]
}
puts "FIGURE hold_cells $total"
set status [expr {$total <= $limit ? "PASS" : "FAIL"}]
puts "$status hold-cells $total of at most $limit in [file tail $database]"
exit [expr {$status eq "PASS" ? 0 : 1}]

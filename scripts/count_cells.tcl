# Placed standard cells of lumihist against the specification's estimate
set database [expr {[info exists ::env(CELLS_DB)] ? $::env(CELLS_DB) : "build/lumihist/placed.odb"}]
set estimate 30000
set tolerance 0.25

if {![file isfile $database]} {
    puts "FAIL placed-cells $database is missing"
    exit 1
}
if {[catch {read_db $database} message]} {
    puts "FAIL placed-cells could not read $database: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL placed-cells $database holds no design"
    exit 1
}

# Macros, then the cells without logic: fill and decap (spacers on this kit), taps and end caps
set cells 0
set macros 0
set physical 0
set diodes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
    } elseif {[$master isFiller] || [string match *decap* $name] || [string match *fill* $name] ||
              [string match *WELLTAP* $type] || [string match ENDCAP* $type] || [string match *tap* $name]} {
        incr physical
    } else {
        incr cells
        if {$type eq "CORE_ANTENNACELL"} {
            incr diodes
        }
    }
}

set deviation [expr {double($cells - $estimate) / $estimate}]
set status [expr {abs($deviation) <= $tolerance ? "PASS" : "FAIL"}]
puts "FIGURE placed_cells $cells"
puts [format "%s placed-cells %d standard cells in %s, %+.1f%% from the estimate of %d (limit %.0f%%)" \
    $status $cells [file tail $database] [expr {100.0 * $deviation}] $estimate [expr {100.0 * $tolerance}]]
puts "     not counted: $macros macros, $physical fill, decap and tap cells; counted: $diodes antenna diodes"
exit [expr {$status eq "PASS" ? 0 : 1}]

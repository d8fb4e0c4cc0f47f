# Utilisation check: a final design whose core lost its top rows
# Run from the project root after make final-def:
#   openroad -exit tests/cases/bad_utilisation.tcl
#   make check-utilisation UTILISATION_DEF=build/flow/tests/bad_utilisation.def    (must fail)

source [file join [file dirname [file normalize [info script]]] ../../scripts/read_layout.tcl]

set source [expr {[info exists ::env(CASE_DEF)] ? $::env(CASE_DEF) : "build/flow/xcor_final.def"}]
set target [expr {[info exists ::env(CASE_OUT)] ? $::env(CASE_OUT) : "build/flow/tests/bad_utilisation.def"}]

set platform $::env(FLOW_HOME)/platforms/asap7
read_layout $platform $source
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Remove the rows of the top 15% of the core
# The cells stay where they are, so the same cells now sit on a core 15% smaller.
set core [$block getCoreArea]
set cut [expr {[$core yMin] + 0.85 * [$core dy]}]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $cut} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts [format "bad case: %d rows above y = %.2f um removed" $removed [expr {double($cut) / $units}]]

file mkdir [file dirname $target]
write_def $target
puts "bad case: wrote $target"

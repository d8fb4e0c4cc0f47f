# Detailed route stage
source $::env(FLOW_DIR)/checks.tcl

# Count the router's violations
set violations 0
set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $handle
flow_note "detailed route: $violations violations"
write_stage_def 5_2_route

# Stop on a route that did not close
# The DEF is kept for a look at the violations, and no later stage starts from this route.
if {$violations} {
    utl::error FLW 960 "detailed route left $violations violations, see 5_route_drc.rpt"
}

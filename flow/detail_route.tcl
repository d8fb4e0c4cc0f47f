# Detailed route stage
source $::env(FLOW_DIR)/checks.tcl

# Count the router's violations
proc route_violations {} {
    set violations 0
    set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" $line]} { incr violations }
    }
    close $handle
    return $violations
}
set violations [route_violations]
flow_note "detailed route: $violations violations"

# Route again from the wiring where violations are left
# The closing passes can give up on a few macro pin accesses beside the macros' M4 supply bars. A further pass
# starts from the routed wiring and reroutes only the nets around the markers.
set passes 1
while {$violations && $passes < 3} {
    detailed_route {*}$::all_args
    incr passes
    set violations [route_violations]
    flow_note "detailed route: $violations violations after pass $passes"
}
write_stage_def 5_2_route

# Stop on a route that did not close
# The DEF is kept for a look at the violations, and no later stage starts from this route.
if {$violations} {
    utl::error FLW 960 "detailed route left $violations violations, see 5_route_drc.rpt"
}

# Routing resource check: a signal wire across every M7 track
# Run from the project root after make final-def:
#   openroad -exit tests/cases/bad_m7_route.tcl
#   make route-usage ROUTE_DEF=build/tests/bad_m7_route.def    (must fail)
# BAD_ROUTE_SOURCE and BAD_ROUTE_DEF name other layouts.

source [file join [file dirname [file normalize [info script]]] ../../scripts/read_layout.tcl]

set source_def build/flow/xcor_final.def
if {[info exists ::env(BAD_ROUTE_SOURCE)]} { set source_def $::env(BAD_ROUTE_SOURCE) }
set bad_def build/tests/bad_m7_route.def
if {[info exists ::env(BAD_ROUTE_DEF)]} { set bad_def $::env(BAD_ROUTE_DEF) }

set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} { set flow_home $::env(FLOW_HOME) }
set platform $flow_home/platforms/asap7
read_layout $platform $source_def
set block [ord::get_db_block]
set core [$block getCoreArea]
set m7 [[ord::get_db_tech] findLayer M7]

# Route a new net across the core on M7 against its direction, half way up
set net [odb::dbNet_create $block bad_m7_crossing]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint [$core xMin] $y
$encoder addPoint [$core xMax] $y
$encoder end
puts "bad case: [$net getName] crosses the core on M7 at y [expr {double($y) / [$block getDbUnitsPerMicron]}] um"

file mkdir [file dirname $bad_def]
write_def $bad_def
puts "bad case: wrote $bad_def"

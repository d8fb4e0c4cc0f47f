# Pin order check: a descriptor pin on the east edge
# Run from the project root after make final-def:
#   openroad -exit tests/cases/bad_pin_edge.tcl
#   make pin-order PINS_DEF=build/tests/bad_pin_edge.def    (must fail)
# BAD_PIN_SOURCE and BAD_PIN_DEF name other layouts.

source [file join [file dirname [file normalize [info script]]] ../../scripts/read_layout.tcl]

set source_def build/flow/xcor_final.def
if {[info exists ::env(BAD_PIN_SOURCE)]} { set source_def $::env(BAD_PIN_SOURCE) }
set bad_def build/tests/bad_pin_edge.def
if {[info exists ::env(BAD_PIN_DEF)]} { set bad_def $::env(BAD_PIN_DEF) }

set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} { set flow_home $::env(FLOW_HOME) }
set platform $flow_home/platforms/asap7
read_layout $platform $source_def
set block [ord::get_db_block]
set die [$block getDieArea]

# Move i2t_data[0] to the east edge at the height it had
set bterm [$block findBTerm {i2t_data[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set top [$box yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top
$bpin setPlacementStatus PLACED
puts "bad case: i2t_data\[0\] moved to the east edge"

file mkdir [file dirname $bad_def]
write_def $bad_def
puts "bad case: wrote $bad_def"

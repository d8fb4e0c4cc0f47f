# Floorplan check: a placed design with one memory turned by 90 degrees
# Run from the project root after make g2-early-def:
#   openroad -exit tests/cases/bad_macro_turn.tcl
#   make check-floorplan CHECK_DEF=build/1g2/checks/cases/bad_macro_turn.def    (must fail)
# CASE_DEF and CASE_OUT name other layouts.

source [file join [file dirname [file normalize [info script]]] ../../scripts/read_layout.tcl]

set source_def [setting CASE_DEF build/1g2/xcor_placed.def]
set target [setting CASE_OUT build/1g2/checks/cases/bad_macro_turn.def]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
read_layout $platform $source_def
set block [ord::get_db_block]

# Turn the first PSN memory in place
set macro [$block findInst u_psn_mem0.u_sram.u_macro]
if {$macro eq "NULL"} { error "bad case: no u_psn_mem0 macro in $source_def" }
$macro setPlacementStatus PLACED
$macro setOrient R90
puts "bad case: [$macro getName] turned R90"

file mkdir [file dirname $target]
write_def $target
puts "bad case: wrote $target"

# Floorplan check: a placed design that breaks its targets
# Run from the project root after make place:
#   openroad -exit tests/cases/bad_floorplan.tcl
#   make check-floorplan CHECK_DEF=build/flow/tests/bad_floorplan.def    (must fail)

source [file join [file dirname [file normalize [info script]]] ../../scripts/read_layout.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
read_layout $platform build/flow/xcor_placed.def
set block [ord::get_db_block]

# Turn one memory by 90 degrees
set macro [$block findInst u_psn_mem0.u_sram.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R90
puts "bad case: [$macro getName] turned R90"

# Open the M7 tracks of the capture buses
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "bad case: $removed M7 obstructions removed"

# Cut one chain between two flops
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    set driver [[$si getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
        $si disconnect
        puts "bad case: [$inst getName]/SI disconnected"
        break
    }
}

file mkdir build/flow/tests
# Swap every RVT and LVT cell for its SLVT twin
set swapped 0
set database [ord::get_db]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_(R|L)$} $name _SL twin]} {
        set master [$database findMaster $twin]
        if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
    }
}
puts "bad case: $swapped cells swapped to SLVT"

write_def build/flow/tests/bad_floorplan.def

# Power grid stage
source $::env(FLOW_DIR)/checks.tcl

source $::env(FLOW_DIR)/m7_reserve.tcl

check_supplies -floorplanning

# Write the feed points for the drop analysis
# Each net is fed at every point of a 40 um grid, whose rows are centred on the core, on each M9 strap of the bundle there.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {40 * $units}]
set first_row [expr {[$core yMin] + ([$core dy] % $pitch) / 2}]
set file [open $::env(BUILD_DIR)/power_sources.toml w]
puts $file "\[power\]"
foreach net {VDD VSS} {
    set points {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            for {set y $first_row} {$y <= [$core yMax]} {incr y $pitch} {
                if {$y > [$box yMin] && $y < [$box yMax]} {
                    lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $units}] [expr {double($y) / $units}]]
                }
            }
        }
    }
    puts $file "sources.$net = \[[join [lsort -unique $points] {, }]\]"
    flow_note "feed points: [llength [lsort -unique $points]] on $net"
}
close $file

write_stage_def 2_4_floorplan_pdn

# Clock tree stage of release 3.0
source $::env(GRADE_DIR)/post_cts.tcl

# Remove the clock buffers that drive nothing
# On this die the tree builder gave the two BIST status registers a leaf of their own beside the south pins, and
# their move to the early branch left that leaf buffer without a load and its net without wire or parasitics.
proc unloaded_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return "" }
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} { return $net }
    }
    return ""
}

set removed {}
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [unloaded_clock_net $inst]
        if {$net eq ""} continue
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set found 1
    }
}
flow_note "clocks: [llength $removed] clock buffers without loads removed[expr {[llength $removed] ? ", [join $removed {, }]" : ""}]"

estimate_parasitics -placement
report_corners cts
write_stage_def 4_1_cts

# Clock check: a routed design whose reg_clk port delay is slower by one threshold voltage
# Run from the project root after make g2-final and make g2-views:
#   make g2-layout-case CASE=tests/cases/bad_clock_offset.tcl
#   make g2-check-clocks CHECK_ONLY=1 G2_FINAL_ODB=build/1g2/checks/cases/bad_clock_offset.odb    (must fail)
# The offset that this adds lies between the 10 ps of the 1.2 GHz grade and the 39 ps of release 1.0.

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set port [$block findBTerm reg_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "bad case: no reg_clk port" }

# Walk the buffer chain from the reg_clk port up to the first buffer whose output branches
proc single_load {net} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}
}

set chain {}
set load [single_load [$port getNet]]
while {$load ne "" && [string match BUF* [[[$load getInst] getMaster] getName]]} {
    set inst [$load getInst]
    set load [single_load [[$inst findITerm Y] getNet]]
    if {$load eq ""} break
    lappend chain $inst
}
if {![llength $chain]} { error "bad case: no delay buffers at the reg_clk port" }

# Make each one a step slower in threshold voltage, SLVT to LVT and LVT to RVT
set swapped 0
foreach inst $chain {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} continue
    set slower $stem[dict get {SL L L R} $vt]
    if {![$inst swapMaster [[ord::get_db] findMaster $slower]]} { error "bad case: [$inst getName] could not take $slower" }
    puts "bad case: [$inst getName] changed from $master to $slower"
    incr swapped
}
if {!$swapped} { error "bad case: every buffer at the reg_clk port is RVT already" }

write_db $::env(CASE_OUT)
puts "bad case: wrote $::env(CASE_OUT)"

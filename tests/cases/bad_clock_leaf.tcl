# Clock check: a routed design with slow cells on one reg_clk branch
# Run from the project root after make final and make views:
#   make layout-case CASE=tests/cases/bad_clock_leaf.tcl
#   make check-clocks CLOCK_ODB=build/flow/tests/bad_clock_leaf.odb    (must fail)

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set port [$block findBTerm reg_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "bad case: no reg_clk port" }

# Walk the reg_clk tree through buffers and clock gates, and count the register clock pins on each net
set nets [list [$port getNet]]
set loads {}
for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} {
            dict incr loads [$net getName]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}

# Pick the buffer-driven leaf net with the most registers
set leaf ""
set most 0
dict for {name count} $loads {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {$count > $most} {
        set leaf $name
        set most $count
    }
}
if {$leaf eq ""} { error "bad case: no buffer drives reg_clk registers" }
set driver [[[$block findNet $leaf] getFirstOutput] getInst]
puts "bad case: reg_clk reaches [dict size $loads] nets with registers, $leaf drives $most"

# Swap the buffers of its branch for the smallest hold buffer
# The branch climbs from the leaf through buffers and clock gates while each net has a single load, so no other register is slowed.
set slow [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set inst $driver
while {$inst ne "NULL"} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
        if {![$inst swapMaster $slow]} { error "bad case: [$inst getName] could not take HB1xp67_ASAP7_75t_L" }
        puts "bad case: [$inst getName] changed from $master to HB1xp67_ASAP7_75t_L"
        set input [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
        set input [[$inst findITerm CLK] getNet]
    } else {
        break
    }
    set fanout 0
    foreach iterm [$input getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { incr fanout }
    }
    set above [$input getFirstOutput]
    if {$fanout != 1 || $above eq "NULL"} break
    set inst [$above getInst]
}

write_db $::env(CASE_OUT)
puts "bad case: wrote $::env(CASE_OUT)"

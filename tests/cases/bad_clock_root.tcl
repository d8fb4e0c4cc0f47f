# Clock check: a routed design whose clk tree starts with a slow cell
# Run from the project root after make final and make views:
#   make layout-case CASE=tests/cases/bad_clock_root.tcl
#   make check-clocks CLOCK_ODB=build/flow/tests/bad_clock_root.odb    (must fail)

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "bad case: no clk port" }

# Find the buffer that the clk port drives
set root ""
foreach iterm [[$port getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set root [$iterm getInst] }
}
if {$root eq ""} { error "bad case: the clk port drives no buffer" }

# Swap it for the smallest hold buffer, which delays every clk sink alike
set master [[$root getMaster] getName]
if {![$root swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]]} { error "bad case: [$root getName] could not take HB1xp67_ASAP7_75t_L" }
puts "bad case: [$root getName] changed from $master to HB1xp67_ASAP7_75t_L"

write_db $::env(CASE_OUT)
puts "bad case: wrote $::env(CASE_OUT)"

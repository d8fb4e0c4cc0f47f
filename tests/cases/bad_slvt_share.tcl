# Cell check: a routed design with every logic cell in SLVT
# Run from the project root after make g2-final:
#   make g2-layout-case CASE=tests/cases/bad_slvt_share.tcl
#   make g2-check-cells CHECK_ONLY=1 G2_FINAL_ODB=build/1g2/checks/cases/bad_slvt_share.odb    (must fail)

read_db $::env(CASE_ODB)

# Swap every LVT and RVT logic cell for its SLVT twin
# The twins share footprint and pins, so the placement and routing stay as they are. Cells marked as not to be
# touched are left alone.
set swapped 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr cells
    if {[$inst isDoNotTouch]} continue
    if {![regsub {_(L|R)$} [[$inst getMaster] getName] _SL twin]} continue
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
}
if {!$swapped} { error "bad case: no LVT or RVT cell could take its SLVT twin" }
puts "bad case: $swapped of $cells logic cells swapped to SLVT"

write_db $::env(CASE_OUT)
puts "bad case: wrote $::env(CASE_OUT)"

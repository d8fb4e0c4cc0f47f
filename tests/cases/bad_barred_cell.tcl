# Cell check: a routed design with one inverter of a barred low-drive kind
# Run from the project root after make g2-final:
#   make g2-layout-case CASE=tests/cases/bad_barred_cell.tcl
#   make g2-check-cells CHECK_ONLY=1 G2_FINAL_ODB=build/1g2/checks/cases/bad_barred_cell.odb    (must fail)

read_db $::env(CASE_ODB)

# Find the first plain inverter that may be changed
set victim ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    if {[regexp {^INVx\d+_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        set victim $inst
        break
    }
}
if {$victim eq ""} { error "bad case: no inverter in $::env(CASE_ODB)" }

# Swap it for the smallest inverter of its threshold voltage
set master [[$victim getMaster] getName]
set barred INVxp33_ASAP7_75t_$vt
if {![$victim swapMaster [[ord::get_db] findMaster $barred]]} { error "bad case: [$victim getName] could not take $barred" }
puts "bad case: [$victim getName] changed from $master to $barred"

write_db $::env(CASE_OUT)
puts "bad case: wrote $::env(CASE_OUT)"

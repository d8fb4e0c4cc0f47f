# Final netlist

read_db $::env(FINAL_ODB)

# Collect the cells without logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}

# Write the routed netlist without them
write_verilog -remove_cells $physical $::env(FINAL_NETLIST)
puts "xcor: wrote $::env(FINAL_NETLIST) from $::env(FINAL_ODB), without [llength $physical] physical cell types"

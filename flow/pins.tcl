# Pin edges
source $::env(FLOW_DIR)/checks.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# Descriptors on the west edge, records on the east edge
set_io_pin_constraint -region left:* -pin_names [list i2t_valid i2t_ready {*}[bits i2t_data 192] t2i_valid t2i_ready {*}[bits t2i_data 192]]
set_io_pin_constraint -region right:* -pin_names [list rec_tvalid rec_tready {*}[bits rec_tdata 256]]

# Registers, test, clocks and resets on the south edge beside the west band
# The west band ends where the first macro begins.
set west_end [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set west_end [expr {min($west_end, [[$inst getBBox] xMin])}] }
}
set west_end [expr {double($west_end) / $units}]
set south [concat [lmap port [get_ports {s_axil_*}] { get_name $port }] \
    [bits scan_in 16] [bits scan_out 16] scan_en test_mode mbist_done mbist_fail clk reg_clk rst_n reg_rst_n]
set_io_pin_constraint -region [format "bottom:0-%.3f" $west_end] -pin_names $south

# Keep each bus together in bit order
foreach stream {i2t t2i} {
    set_io_pin_constraint -group -order -pin_names [list ${stream}_valid ${stream}_ready {*}[bits ${stream}_data 192]]
}
set_io_pin_constraint -group -order -pin_names [list rec_tvalid rec_tready {*}[bits rec_tdata 256]]
set scan {}
foreach in [bits scan_in 16] out [bits scan_out 16] { lappend scan $in $out }
set_io_pin_constraint -group -order -pin_names $scan
flow_note "pins: [llength $south] on the south edge up to [format %.1f $west_end] um"

# Pins of release 1.1
source $::env(FLOW_DIR)/checks.tcl

# Place every signal pin on the layer and rectangle of the release 1.1 abstract
# Pins placed here are fixed, so the pin placer that follows moves none of them.
set handle [open $::env(GRADE_PIN_LEF)]
set pin ""
set layer ""
set placed 0
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set layer ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$pin ne "" && $layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        if {$pin ni {VDD VSS}} {
            place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
                -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
            incr placed
        }
        set pin ""
    }
}
close $handle

set signals 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
}
if {$placed != $signals} {
    utl::error FLW 960 "the release 1.1 abstract places $placed pins, the design has $signals"
}
flow_note "pins: $placed placed as in release 1.1"

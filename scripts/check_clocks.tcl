# Clock tree check of the routed design

set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set failures 0

proc fail {text} {
    upvar #0 corner corner
    puts "clocks: FAIL $corner: $text"
    exit 1
}

proc judge {passed text} {
    upvar #0 corner corner failures failures
    if {$passed} {
        puts "clocks: pass $corner $text"
    } else {
        puts "clocks: FAIL $corner $text"
        incr failures
    }
}

proc limit {name} {
    set value $::env($name)
    if {![string is double -strict $value]} { fail "$name is not a number: $value" }
    return $value
}

set insertion_limit [limit CLOCK_INSERTION_LIMIT]
set skew_limit [limit CLOCK_SKEW_LIMIT]
set pair_limit [limit CLOCK_PAIR_SKEW_LIMIT]
set mean_limit [limit CLOCK_MEAN_LIMIT]

# Registers clocked early on purpose (useful skew), held to the port register allowance instead of the skew bound
set early_sinks [expr {[info exists ::env(CLOCK_EARLY_SINKS)] ? $::env(CLOCK_EARLY_SINKS) : ""}]
if {[llength $early_sinks]} { set early_limit [limit CLOCK_EARLY_LIMIT] }

# Check the inputs
if {![dict exists {slow SS fast FF} $corner]} { fail "unknown corner, give slow or fast" }
foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC} {
    if {![file exists $::env($name)]} { fail "no file $::env($name)" }
}

# Read the corner's libraries
# Each session loads one corner alone, because with both loaded the fast scene was timed with slow cell delays.
set kit_corner [dict get {slow SS fast FF} $corner]
puts "clocks: $corner corner, reading the $kit_corner libraries"
foreach vt {L R SL} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_${version}.lib*]
        if {[llength $library] != 1} { fail "no $kit_corner library for $group ${vt}VT in $platform" }
        read_liberty $library
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Read the routed design and its parasitics
puts "clocks: $corner corner, reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
puts "clocks: $corner corner, reading $::env(CHECK_SPEF)"
read_spef $::env(CHECK_SPEF)

# Read the functional constraints with the tree built
# The port delays refer to the mean register arrival, which the constraints measure only once the tree is marked built.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Stop where a net of the clock network lacks parasitics
# The report lists unannotated drivers, which are clock ports or pins that the timer places in a clock network.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] ? [sta::is_clock $pin] : $name in $sources} { lappend bare $name }
}
if {[llength $bare]} { fail "[llength $bare] clock drivers without parasitics, such as [lindex $bare 0]" }

# Collect the sinks of each clock
# Registers and latches come from the timer, and the macro clock pins, of which the timer counts only rclk, from the database.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set clocks {clk reg_clk}
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} { fail "the constraints define no clock $clock" }
    set register_pins($clock) {}
    set macro_pins($clock) {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_name [get_cells -of_objects $pin]] ni $macros} { lappend register_pins($clock) $pin }
    }
}
foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells $macro]] {
        if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {$name in $clocks} { lappend macro_pins($name) $pin }
        }
    }
}

# Give each sink the arrival of the rising clock edge, midway between early and late
# The OCV derates move early and late arrivals 5% apart either way, so the midpoint is the tree's own delay.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc spread {times} {
    set sum 0.0
    foreach time $times { set sum [expr {$sum + $time}] }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$sum / [llength $times]}]
}

# Measure insertion delay and skew
proc is_early {pin} {
    set name [get_name [get_cells -of_objects $pin]]
    foreach pattern $::early_sinks {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set early_found 0
foreach clock $clocks {
    set registers [lmap pin $register_pins($clock) { arrival $pin }]
    set early_pins {}
    set tree_pins {}
    foreach pin $register_pins($clock) {
        if {[is_early $pin]} { lappend early_pins $pin } else { lappend tree_pins $pin }
    }
    set macro_times [lmap pin $macro_pins($clock) { arrival $pin }]
    if {![llength $registers]} { fail "$clock reaches no register" }
    lassign [spread [concat [lmap pin $tree_pins { arrival $pin }] $macro_times]] low high mean
    lassign [spread $registers] - - register_mean($clock)
    foreach pin $early_pins {
        incr early_found
        set offset [expr {[arrival $pin] - $register_mean($clock)}]
        judge [expr {abs($offset) <= $early_limit}] [format "%s early register %s: %+.1f ps from the register mean (at most %s)" \
            $clock [get_name [get_cells -of_objects $pin]] $offset $early_limit]
    }
    puts [format "clocks: %s %s: %d register and %d macro clock pins" $corner $clock [llength $registers] [llength $macro_times]]
    puts [format "clocks: %s %s: insertion min %.1f, max %.1f, mean %.1f ps; registers alone mean %.1f ps" \
        $corner $clock $low $high $mean $register_mean($clock)]
    if {[llength $macro_times]} {
        lassign [spread $macro_times] macro_low macro_high macro_mean
        puts [format "clocks: %s %s: macro clock pins min %.1f, max %.1f, mean %.1f ps" $corner $clock $macro_low $macro_high $macro_mean]
    }
    judge [expr {$high <= $insertion_limit}] [format "%s insertion delay: max %.1f ps (at most %s)" $clock $high $insertion_limit]
    judge [expr {$high - $low <= $skew_limit}] [format "%s skew: %.1f ps over all sinks%s (at most %s)" $clock [expr {$high - $low}] \
        [expr {[llength $early_pins] ? " but [llength $early_pins] early registers" : ""}] $skew_limit]

    # Take the worst launch and capture pair from the timer
    with_output_to_variable text [list report_clock_skew -setup -clock $clock -digits 1]
    if {![regexp {(-?[\d.]+) setup skew} $text -> pair]} { fail "no setup skew of $clock in the timer's report:\n$text" }
    judge [expr {abs($pair) <= $pair_limit}] [format "%s pair skew: %.1f ps setup, with uncertainty and CRPR (at most %s)" $clock $pair $pair_limit]
}

# A named early register that is not found fails, since the name would then check nothing
if {[llength $early_sinks] && !$early_found} { fail "no register matches the early registers $early_sinks" }

# Compare the mean register arrival of the two clocks
set difference [expr {$register_mean(reg_clk) - $register_mean(clk)}]
judge [expr {abs($difference) <= $mean_limit}] \
    [format "reg_clk mean arrival %+.1f ps from that of clk (at most %s either way)" $difference $mean_limit]

if {$failures} {
    puts "clocks: $corner corner, $failures failed"
    exit 1
}
puts "clocks: $corner corner, all passed"

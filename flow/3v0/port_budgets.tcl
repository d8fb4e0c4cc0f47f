# Port budgets as sign-off reads them

namespace eval port_budgets {
    variable upstream {}
    variable spreads {}
    variable stated {}
}

# Read the port budgets of a mode that count from a reference register
# Each comes back as {command port clock side value reference}. A delay with a reference register that is not one
# value a side on the rising edge of one clock cannot be restated, so it stops the session.
proc port_budgets::collect {mode} {
    close [file tempfile file port_budgets.sdc]
    write_sdc -mode $mode $file
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    file delete $file

    set budgets {}
    set sides {}
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay } $line] || ![string match {*-reference_pin*} $line]} continue
        if {![regexp {^(set_\w+_delay) (-?[\d.]+) -clock \[get_clocks \{([^\s\}]+)\}\] -(max|min)( -add_delay)? -reference_pin \[get_pins \{([^\s\}]+)\}\] \[get_ports \{([^\s\}]+)\}\]$} \
            $line -> command value clock side add reference port]} {
            error "port budgets: $mode: cannot restate $line"
        }
        if {[dict exists $sides $port $side]} {
            error "port budgets: $mode: $port has more than one [dict get {max setup min hold} $side] budget"
        }
        dict set sides $port $side $clock
        lappend budgets [list $command $port $clock $side $value $reference]
    }
    dict for {port found} $sides {
        if {[dict size $found] != 2 || [dict get $found max] ne [dict get $found min]} {
            error "port budgets: $mode: $port lacks a setup or a hold budget on one clock"
        }
    }
    return $budgets
}

# Early and late arrival of a clock's rising edge at a pin, from the edge, in one scene
proc port_budgets::arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "port budgets: no arrival of $clock at [get_full_name $pin] in scene $scene"
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

proc port_budgets::scenes_of {mode} {
    set found {}
    foreach scene [sta::scenes] {
        if {[sta::scene_mode_name $scene] eq $mode} { lappend found [$scene name] }
    }
    return $found
}

# Set one budget in place of the stated one, keeping its clock
proc port_budgets::replace {command port clock side value {reference ""}} {
    set unset [string map {set_ unset_} $command]
    $unset -clock [get_clocks $clock] -$side [get_ports $port]
    set options [list -clock [get_clocks $clock] -$side -add_delay]
    if {$reference ne ""} { lappend options -reference_pin [get_pins $reference] }
    $command $value {*}$options [get_ports $port]
}

# Count a budget from the reference register's arrival on the data path's side
# The layout tool takes the reference register of an output budget like a capture clock pin: its early arrival for
# setup and its late arrival for hold, with reconvergence credit for the tree it shares with the launching register.
# Sign-off takes it on the data path's side, late for setup and early for hold, with no credit. A plain delay that
# holds that arrival reads alike in both, but it can only hold one corner's arrival, so a mode with one scene gets it.
proc port_budgets::restate_plain {mode scene budgets} {
    set arrivals {}
    foreach budget $budgets {
        lassign $budget command port clock side value reference
        if {![dict exists $arrivals $reference]} {
            dict set arrivals $reference [arrival [get_pins $reference] $clock $scene]
        }
    }
    dict for {reference times} $arrivals {
        puts [format "ports: %s %s: %d budgets from %s at %.2f ps early, %.2f ps late" $mode $scene \
            [llength [lsearch -all -exact -index 5 $budgets $reference]] $reference {*}$times]
    }

    foreach budget $budgets {
        lassign $budget command port clock side value reference
        lassign [dict get $arrivals $reference] early late
        set arrival [expr {$side eq "max" ? $late : $early}]
        replace $command $port $clock $side [expr {$command eq "set_output_delay" ? $value - $arrival : $value + $arrival}]
    }
}

# Walk a clock pin back to the clock's source, through each net's driver and each cell's clock input
proc port_budgets::clock_path {pin} {
    variable upstream
    set path [list $pin]
    while 1 {
        if {![dict exists $upstream $pin]} { dict set upstream $pin [step_back $pin] }
        set pin [dict get $upstream $pin]
        if {$pin eq "" || $pin in $path} break
        lappend path $pin
    }
    return $path
}

proc port_budgets::step_back {pin} {
    if {[get_property $pin direction] eq "output"} {
        return [clock_inputs [get_cells -of_objects $pin]]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return "" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $driver] == 1 ? $driver : ""}]
}

proc port_budgets::clock_inputs {cell} {
    set found {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $input]} { lappend found $input }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# Find the registers that launch paths to an output port, by their clock pins
proc port_budgets::launching {port} {
    set starts {}
    foreach cell [get_fanin -to [get_ports $port] -startpoints_only -only_cells] {
        set start [expr {[get_full_name $cell] eq "" ? "" : [clock_inputs $cell]}]
        if {$start ne ""} { lappend starts $start }
    }
    return $starts
}

proc port_budgets::path_slack {start port scene side} {
    with_output_to_variable text {
        report_checks -from $start -to [get_ports $port] -scenes $scene -path_delay $side -format end -digits 4
    }
    if {[regexp {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text -> slack]} { return $slack }
    return ""
}

# Spread of a reference register's branch below the point where a launching register's clock path leaves it
proc port_budgets::branch_spread {reference start clock scene} {
    variable spreads
    set branch [clock_path $reference]
    set common ""
    foreach pin [clock_path $start] {
        if {$pin in $branch} { set common $pin; break }
    }
    foreach pin [list $reference $common] {
        if {$pin ne "" && ![dict exists $spreads $scene $pin]} {
            lassign [arrival $pin $clock $scene] early late
            dict set spreads $scene $pin [expr {$late - $early}]
        }
    }
    set spread [dict get $spreads $scene $reference]
    return [expr {$common eq "" ? $spread : $spread - [dict get $spreads $scene $common]}]
}

# Keep the reference register and take its branch's spread off the budget
# With two corners in one mode a plain delay would hold one corner's arrival at both. The layout tool reads an
# output budget below sign-off by the early to late spread of the reference register's branch below the point where
# it leaves the launching register's clock path. Each side of a budget is eased by the least, over the mode's
# scenes, of the amount that brings the port's worst slack to sign-off's reading, so the port is never read above
# sign-off and lies below it at the other corner by the difference. Input budgets take the reference register on
# the launch side, as sign-off does, and are left as stated.
proc port_budgets::restate_spread {mode scenes budgets} {
    variable upstream {}
    variable spreads {}
    set corrections {}
    foreach budget $budgets {
        lassign $budget command port clock side value reference
        if {$command ne "set_output_delay" || [dict exists $corrections $port $side]} continue
        set register [get_pins $reference]
        set starts [launching $port]
        set least ""
        foreach scene $scenes {
            set layout ""
            set signoff ""
            foreach start $starts {
                set spread [branch_spread $register $start $clock $scene]
                set slack [expr {[llength $starts] == 1 ? 0.0 : [path_slack $start $port $scene $side]}]
                if {$slack eq ""} continue
                if {$layout eq "" || $slack < $layout} { set layout $slack }
                if {$signoff eq "" || $slack + $spread < $signoff} { set signoff [expr {$slack + $spread}] }
            }
            if {$layout eq ""} continue
            set ease [expr {$signoff - $layout}]
            if {$least eq "" || $ease < $least} { set least $ease }
        }
        dict set corrections $port $side [expr {$least eq "" ? 0.0 : max(0.0, $least)}]
    }

    foreach budget $budgets {
        lassign $budget command port clock side value reference
        if {$command ne "set_output_delay"} continue
        set ease [dict get $corrections $port $side]
        replace $command $port $clock $side [expr {$side eq "max" ? $value - $ease : $value + $ease}] $reference
    }
    set eases [concat {*}[lmap {port sides} $corrections { dict values $sides }]]
    if {[llength $eases]} {
        puts [format "ports: %s %s: %d output budgets eased by %.2f to %.2f ps of reference branch spread" $mode \
            [join $scenes /] [dict size $corrections] [tcl::mathfunc::min {*}$eases] [tcl::mathfunc::max {*}$eases]]
    }
    return $corrections
}

# Restate every port budget with a reference register, in every mode that has a scene
# The budgets as stated are kept from the first call, so that a later call after new parasitics restates them
# afresh instead of restating its own restatement.
proc restate_port_budgets {} {
    upvar #0 port_budgets::stated stated
    set previous [sta::cmd_mode_name]
    foreach mode [lsort -unique [lmap scene [sta::scenes] { sta::scene_mode_name $scene }]] {
        if {![dict exists $stated $mode]} { dict set stated $mode [port_budgets::collect $mode] }
        set budgets [dict get $stated $mode]
        set scenes [port_budgets::scenes_of $mode]
        set_mode $mode
        if {[llength $scenes] == 1} {
            port_budgets::restate_plain $mode [lindex $scenes 0] $budgets
        } else {
            port_budgets::restate_spread $mode $scenes $budgets
        }
    }
    set_mode $previous
}

# Violation counts of a repair

# Count setup and hold in every mode and corner, and slew, capacitance and fanout, each on its own
proc violations {} {
    set counts [dict create setup 0 hold 0 limits 0]
    foreach scene [sta::scenes] {
        foreach side {max min} {
            with_output_to_variable text {
                report_checks -scenes [$scene name] -path_delay $side -format end -group_path_count 1000000 -slack_max 0
            }
            dict incr counts [expr {$side eq "max" ? "setup" : "hold"}] [regexp -all {\(VIOLATED\)} $text]
        }
    }
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    dict incr counts limits [regexp -all -line {^\S+\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $text]
    return $counts
}

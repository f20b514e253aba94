# Timing reports after the clock tree

# Match the checks that sign-off enables
proc enable_signoff_checks {} {
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
}

# Write paths, limits and skew to a file, and print each corner's slack
proc report_corner_timing {corners report_file} {
    set report [open $report_file w]
    foreach corner $corners {
        foreach side {max min} label {setup hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
            set line [format "Timing %s %s: wns %.1f tns %.1f" $corner $label [expr {min($worst, 0.0)}] $total]
            puts $line
            puts $report $line
        }
    }
    close $report

    foreach corner $corners {
        report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file
        report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file
        report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report_file
    }
    report_clock_skew -digits 1 >> $report_file
    report_design_area >> $report_file
}

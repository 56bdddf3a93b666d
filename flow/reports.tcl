# ----------------------------------------------------------------------------
# reports.tcl  Slack per corner and stage reports
# ----------------------------------------------------------------------------

# Worst and total negative slack of setup and hold at each corner, in ps
proc corner_slack {corner} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach check {max min} {
        lappend figures [expr {[sta::worst_slack_scene $scene $check] * 1e12}]
        lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]
    }
    return $figures
}

# Paths, slack table, electrical limits and skew of a stage
proc stage_reports {stage_dir stage} {
    foreach corner $::timing_corners {
        report_checks -path_delay max -corner $corner -group_path_count 10 -fields {fanout capacitance slew} \
            > $stage_dir/${stage}_setup_$corner.txt
        report_checks -path_delay min -corner $corner -group_path_count 10 -fields {fanout capacitance slew} \
            > $stage_dir/${stage}_hold_$corner.txt
    }

    set summary [open $stage_dir/${stage}_slack.txt w]
    puts $summary [format "%-6s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach corner $::timing_corners {
        puts $summary [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner {*}[corner_slack $corner]]
    }
    close $summary
    report_design_area >> $stage_dir/${stage}_slack.txt
    report_clock_skew  >> $stage_dir/${stage}_slack.txt

    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/${stage}_electrical.txt
}

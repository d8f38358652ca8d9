# ==========================================================================
# report_mode.tcl
# Slack report of one mode at the corners of its session
# ==========================================================================

# Slack of one mode at each corner loaded (mode_corners of load_mode.tcl),
# its failing endpoint counts and its worst endpoints and paths
proc report_mode {mode name file} {
    set channel [open $file w]
    puts $channel "Stage $name, mode $mode, corners $::mode_corners"
    foreach corner $::mode_corners {
        set scene [sta::find_scene $corner]
        puts $channel [format "%-22s %.1f" wns_${corner}_ps [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts $channel [format "%-22s %.1f" tns_${corner}_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
        puts $channel [format "%-22s %.1f" hold_${corner}_ps [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    puts $channel [format "%-22s %d" setup_failing [sta::endpoint_violation_count max]]
    puts $channel [format "%-22s %d" hold_failing [sta::endpoint_violation_count min]]
    puts $channel [format "%-22s %d" endpoints [sta::endpoint_count]]
    close $channel
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $file.endpoints
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $file.endpoints
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 > $file.paths
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $file.paths
    puts [exec cat $file]
}

# Slack by corner

# Print setup and hold slack at both corners, and write them with the worst
# endpoints and paths to reports/STAGE_slack.txt.
proc report_corners {stage} {
  set report $::env(REPORTS_DIR)/${stage}_slack.txt
  set file [open $report w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      set line [format "%s: %s at %s, WNS %.1f ps, TNS %.1f ps" $stage $check $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      puts $line
      puts $file $line
    }
  }
  close $file
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1 >> $report
  report_checks -path_delay max -scenes slow -format full_clock -fields {fanout capacitance slew} -digits 1 >> $report
  report_checks -path_delay min -scenes fast -format full_clock -fields {fanout capacitance slew} -digits 1 >> $report
}

# ECO timing summary

# Count the pins over their slew limit
proc eco_slew_count { name } {
  set file $::env(REPORTS_DIR)/eco_slew_$name.rpt
  report_check_types -max_slew -violators > $file
  set count 0
  set stream [open $file]
  while { [gets $stream line] >= 0 } {
    if { [string match *VIOLATED* $line] } {
      incr count
    }
  }
  close $stream
  return $count
}

# Print the worst slacks and the slew count
proc eco_report { name } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts "ECO $name: setup [format %.2f $setup] ps, hold [format %.2f $hold] ps,\
    setup TNS [format %.1f $tns] ps, slew violations [eco_slew_count $name]"
}

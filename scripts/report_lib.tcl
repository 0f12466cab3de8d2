# Report helpers shared by the layout scripts

set ::report_passed 0
set ::report_failed 0
set ::report_channel ""
set ::report_width 24

# Print one line, and copy it to the report file
proc report_line {text} {
  puts $text
  if {$::report_channel ne ""} {
    puts $::report_channel $text
  }
}

# Print one judged item and count it
proc report_item {ok name figure} {
  if {$ok} {
    incr ::report_passed
    report_line [format "PASS  %-*s %s" $::report_width $name $figure]
  } else {
    incr ::report_failed
    report_line [format "FAIL  %-*s %s" $::report_width $name $figure]
  }
}

proc report_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Constraints of one mode as the timer holds them

source [file join [file dirname [info script]] views_lib.tcl]

if {[catch {
  set spef [views_setting VIEWS_SPEF_FILE]
  views_load [views_setting VIEWS_CORNER] [views_setting VIEWS_FLOW_CONFIG] [views_setting VIEWS_ODB] $spef
  views_constrain [views_setting VIEWS_SDC] $spef
  set_cmd_units -time ns -capacitance fF -resistance kohm
  write_sdc -no_timestamp -digits 6 [views_setting VIEWS_OUT]
  puts "views: wrote [views_setting VIEWS_OUT]"
} message]} {
  puts "views: FAIL, $message"
  exit 1
}
exit 0

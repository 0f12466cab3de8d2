# Liberty view of one corner

source [file join [file dirname [info script]] views_lib.tcl]

if {[catch {
  set corner [views_setting VIEWS_CORNER]
  set output [views_setting VIEWS_OUT]
  set spef [views_setting VIEWS_SPEF_FILE]
  views_load $corner [views_setting VIEWS_FLOW_CONFIG] [views_setting VIEWS_ODB] $spef
  views_constrain [views_setting VIEWS_SDC] $spef

  # Write the model of the routed block
  # write_timing_model sets aside the port delays, loads and derates, so the
  # arcs hold the block's own delays at this corner.
  set start [clock seconds]
  file mkdir [file dirname $output]
  write_timing_model -library_name [views_setting VIEWS_LIBRARY] -cell_name sabah_lsu $output
  puts "views: wrote $output in [expr {[clock seconds] - $start}] s"
} message]} {
  puts "views: FAIL, $message"
  exit 1
}
exit 0

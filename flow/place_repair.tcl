# Timing repair after detailed placement

# Restore the project's parasitics
# detail_place.tcl sources the platform's values again, which drops the
# clock wire and supply layer settings.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Repair setup at both corners
# Hold waits for the clock tree, since ideal clocks show none of its skew.
repair_timing_helper -setup

# Legalize the repaired cells
# The pre-legalization hook puts new cells of the fenced unit into its group.
source_step_tcl PRE DETAIL_PLACE
detailed_placement
optimize_mirroring
utl::info FLW 921 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement

# Map top-level instances to their units
# ORFS sources hooks inside a procedure, so the map is global.
proc place_unit_names { netlist top } {
  set file [open $netlist r]
  set text [read $file]
  close $file
  set units {}
  set inside 0
  foreach line [split $text "\n"] {
    if { [regexp {^module\s+\\?(\S+)\s*\(} $line match name] } {
      set inside [expr { $name == $top }]
      continue
    }
    if { $inside && [regexp {^\s+\\?(lsu_[a-z0-9_]+)\S*\s+\\?(\S+)\s+\($} $line match unit instance] } {
      dict set units $instance $unit
    }
  }
  return $units
}
set ::place_unit_of_instance [place_unit_names $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)]

# Find the unit of an endpoint
proc place_unit_of { endpoint } {
  set instance [lindex [split [string map {\\ ""} $endpoint] "/"] 0]
  if { [dict exists $::place_unit_of_instance $instance] } {
    return [dict get $::place_unit_of_instance $instance]
  }
  return $::env(DESIGN_NAME)
}

# Collect the worst setup endpoints
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end -digits 1
set endpoint_report [sta::redirect_string_end]

# Report worst setup slack by unit
set worst {}
foreach line [split $endpoint_report "\n"] {
  if { ![regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line match endpoint cell required actual slack] } {
    continue
  }
  set unit [place_unit_of $endpoint]
  set failing [expr { $slack < 0 ? 1 : 0 }]
  if { ![dict exists $worst $unit] } {
    dict set worst $unit [list $slack $failing $endpoint]
  } else {
    lassign [dict get $worst $unit] unit_slack count unit_endpoint
    if { $slack < $unit_slack } {
      set unit_slack $slack
      set unit_endpoint $endpoint
    }
    dict set worst $unit [list $unit_slack [expr { $count + $failing }] $unit_endpoint]
  }
}
set report_file $::env(REPORTS_DIR)/3_place_units.rpt
set report [open $report_file w]
puts $report [format "%-16s %11s %10s  %s" unit "slack (ps)" failing "worst endpoint"]
foreach entry [lsort -real -index 1 [lmap {unit entry} $worst { list $unit {*}$entry }]] {
  lassign $entry unit slack count endpoint
  puts $report [format "%-16s %11.1f %10d  %s" $unit $slack $count $endpoint]
}
close $report

# Report the worst path ending in each unit
set report_paths $::env(REPORTS_DIR)/3_place_paths.rpt
file delete $report_paths
dict for {unit entry} $worst {
  lassign $entry slack count endpoint
  set pins [get_pins -quiet $endpoint]
  if { [llength $pins] == 0 } {
    set pins [get_ports -quiet $endpoint]
  }
  report_checks -path_delay max -to $pins -fields {fanout capacitance slew} -format full_clock >> $report_paths
}

# Report the worst path through each unit
# Paths of a combinational unit, such as the rotate network, end in another
# unit, so each unit also gets the worst path that passes through it.
set report_through $::env(REPORTS_DIR)/3_place_through.rpt
file delete $report_through
set summary [open $report_file a]
puts $summary ""
puts $summary [format "%-16s %11s  %s" "through unit" "slack (ps)" "endpoint (unit instance)"]
dict for {instance unit} $::place_unit_of_instance {
  set cells [get_cells -quiet "$instance/*"]
  if { [llength $cells] == 0 } {
    continue
  }
  sta::redirect_string_begin
  report_checks -path_delay max -through $cells -format end -digits 1
  set text [sta::redirect_string_end]
  report_checks -path_delay max -through $cells -fields {fanout capacitance slew} >> $report_through
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line match endpoint cell required actual slack] } {
      puts $summary [format "%-16s %11.1f  %s (%s)" $unit $slack $endpoint $instance]
      break
    }
  }
}
close $summary

# Show the summary in the log
set file [open $report_file r]
puts [read $file]
close $file
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

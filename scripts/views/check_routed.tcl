# Port timing and clock latency of the routed netlist

source [file join [file dirname [info script]] views_lib.tcl]
source [file join [file dirname [info script]] .. report_lib.tcl]

proc routed_edge_latencies {clock} {
  set clock_object [sta::find_clock $clock]
  set late {}
  set early {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set edge [report_active_edge $pin]
    if {$edge eq ""} {
      set edge rise
    }
    set edge_time [sta::time_sta_ui [$clock_object time $edge]]
    lappend late [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
    lappend early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
  }
  if {[llength $late] == 0} {
    error "no register is clocked by $clock"
  }
  return [list $late $early]
}

proc routed_latency_lines {channel label clock} {
  lassign [routed_edge_latencies $clock] late early
  set sum 0.0
  foreach value $late {
    set sum [expr {$sum + $value}]
  }
  puts $channel [format "%s\tlatency\t%s\tlate_min\t%s\t%.2f\t-" $label $clock $clock [tcl::mathfunc::min {*}$late]]
  puts $channel [format "%s\tlatency\t%s\tlate_mean\t%s\t%.2f\t-" $label $clock $clock [expr {$sum / [llength $late]}]]
  puts $channel [format "%s\tlatency\t%s\tlate_max\t%s\t%.2f\t-" $label $clock $clock [tcl::mathfunc::max {*}$late]]
  puts $channel [format "%s\tlatency\t%s\tearly_min\t%s\t%.2f\t-" $label $clock $clock [tcl::mathfunc::min {*}$early]]
  puts $channel [format "%s\tlatency\t%s\tsinks\t%s\t%d\t-" $label $clock $clock [llength $late]]
}

if {[catch {
  set corner [views_setting VIEWS_CORNER]
  set spef [views_setting VIEWS_SPEF_FILE]
  set output [views_setting VIEWS_OUT]
  set report [views_setting VIEWS_REPORT]
  set ports [views_ports [views_setting VIEWS_PORTS]]
  set load [views_setting VIEWS_LOAD_FF]
  set start [clock seconds]

  # Read the corner's Liberty and the netlist view
  # The netlist is linked against the kit's LEF. A Verilog reader keeps the
  # slash in a flat name escaped, and the SPEF has it plain, so the names are
  # unescaped before the SPEF is read.
  set config [views_setting VIEWS_FLOW_CONFIG]
  foreach variable {TECH_LEF SC_LEF ADDITIONAL_LEFS} {
    foreach lef [views_flow_list $config $variable] {
      read_lef [views_readable $lef]
    }
  }
  set variable [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]
  foreach library [views_flow_list $config $variable] {
    read_liberty [views_readable $library]
  }
  read_verilog [views_readable [views_setting VIEWS_NETLIST]]
  link_design sabah_lsu
  set renamed [views_match_names $spef]
  puts "views: $corner, netlist linked, $renamed names unescaped"
  set_cmd_units -time ps -capacitance fF

  # Read the clocks of the mode without its port budgets
  views_read_spef $spef
  set ::clock_tree_built 1
  source [views_readable [views_setting VIEWS_SDC]]
  set_propagated_clock [all_clocks]

  # Take the conditions of write_timing_model
  # It sets the derates aside and has no uncertainty in its arcs.
  unset_timing_derate
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  views_port_constraints $ports $load
  views_read_spef $spef
  views_require_parasitics $spef

  set channel [open $output w]
  puts $channel "# corner $corner, netlist [views_setting VIEWS_NETLIST], SPEF $spef"
  file delete $report
  views_measure $ports $channel routed $report
  foreach clock {clk hclk} {
    routed_latency_lines $channel routed $clock
  }

  # Add the SDC's derates
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  views_measure $ports $channel derated
  foreach clock {clk hclk} {
    routed_latency_lines $channel derated $clock
  }

  # Drive the clock ports as the SDC does, as the clock report sees them
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk hclk}]
  views_read_spef $spef
  foreach clock {clk hclk} {
    routed_latency_lines $channel driven $clock
  }
  close $channel
  puts "views: $corner measured in [expr {[clock seconds] - $start}] s, $output"
} message]} {
  puts "views: FAIL, $message"
  exit 1
}
exit 0

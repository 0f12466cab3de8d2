# Port timing through the Liberty view

source [file join [file dirname [info script]] views_lib.tcl]

if {[catch {
  set output [views_setting VIEWS_OUT]
  set ports [views_ports [views_setting VIEWS_PORTS]]

  # Place the view in a top of its own
  # Every port of the view meets a top port of its name, and the clocks are
  # propagated, so each clock edge reaches the view's pin at time 0.
  foreach lef [views_flow_list [views_setting VIEWS_FLOW_CONFIG] TECH_LEF] {
    read_lef [views_readable $lef]
  }
  read_lef [views_readable [views_setting VIEWS_LEF]]
  read_liberty [views_readable [views_setting VIEWS_LIBERTY]]
  read_verilog [views_readable [views_setting VIEWS_WRAPPER]]
  link_design views_top
  set_cmd_units -time ps -capacitance fF
  foreach {clock period} [views_setting VIEWS_CLOCKS] {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  views_port_constraints $ports [views_setting VIEWS_LOAD_FF]

  set channel [open $output w]
  puts $channel "# view [views_setting VIEWS_LIBERTY]"
  views_measure $ports $channel view
  close $channel
  puts "views: measured through [file tail [views_setting VIEWS_LIBERTY]], $output"
} message]} {
  puts "views: FAIL, $message"
  exit 1
}
exit 0

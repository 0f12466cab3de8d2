# Clock skew of the routed clk tree

# Measure the clk skew
# The skew is the clock report's at the slow corner: the latest minus the
# earliest latency over every clk sink, registers and macros, gated and free
# together. The ECO stage only measures it, since the tree step balances
# the tree (flow/cts_tree.tcl).
proc eco_clock_skew { } {
  set clock [sta::find_clock clk]
  set latencies {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set latency [report_sink_latency $pin $clock]
    if { $latency eq "" } {
      error "ECO: clk sink [get_full_name $pin] has no arrival"
    }
    lappend latencies $latency
  }
  return [expr { [tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies] }]
}

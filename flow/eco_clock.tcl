# Clock skew of the routed clk tree

# The skew is the clock report's: the latest minus the earliest latency at
# the slow corner over every clk sink, registers and macros, gated and free
# together. The ECO stage only measures it. The tree step balances the tree
# (flow/cts_tree.tcl), so no clock cell is swapped here.

# Find the clk sinks
proc eco_clock_tree { } {
  if { [info exists ::eco_clock] } {
    return
  }
  set ::eco_clock [sta::find_clock clk]
  set index 0
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set ::eco_sink($index) [list $pin [get_full_name $pin]]
    incr index
  }
}

# Read the latencies of some sinks into ::eco_latency
proc eco_clock_measure { indices } {
  foreach index $indices {
    lassign $::eco_sink($index) pin name
    set latency [report_sink_latency $pin $::eco_clock]
    if { $latency eq "" } {
      error "ECO: clk sink $name has no arrival"
    }
    set ::eco_latency($index) $latency
  }
}

proc eco_clock_all { } {
  return [lsort -integer [array names ::eco_sink]]
}

# The earliest and latest latency, and the earliest sink
proc eco_clock_spread { } {
  set low 1e9
  set high -1e9
  set earliest ""
  foreach { index value } [array get ::eco_latency] {
    if { $value < $low } {
      set low $value
      set earliest $index
    }
    if { $value > $high } {
      set high $value
    }
  }
  return [list $low $high $earliest]
}

# Measure every sink and return the skew
proc eco_clock_skew { } {
  eco_clock_tree
  eco_clock_measure [eco_clock_all]
  lassign [eco_clock_spread] low high
  return [expr { $high - $low }]
}

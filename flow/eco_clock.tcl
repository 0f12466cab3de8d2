# Clock skew of the routed clk tree, and its trim by threshold swaps
#
# The skew is the clock report's: the latest minus the earliest latency at
# the slow corner over every clk sink, registers and macros, gated and free
# together. The trim delays the earliest sinks by swapping SLVT cells of their
# branches to the LVT cell of the same footprint, so that no wire changes and
# the extraction stays exact. On route4's routed tree a trial of this kind took
# the skew from 90.5 to 77.3 ps at an unchanged insertion of 296.0 ps
# (runs/route4.rst).

# Find the clk sinks and the tree cells above each
# ::eco_sink(INDEX) holds a sink's pin and name, ::eco_path(INDEX) the tree
# cells from the sink up to the port, and ::eco_below(CELL) the sinks under
# a tree cell.
proc eco_clock_tree { } {
  if { [info exists ::eco_clock] } {
    return
  }
  set ::eco_clock [sta::find_clock clk]
  set index 0
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set ::eco_sink($index) [list $pin [get_full_name $pin]]
    set path {}
    for { set hop 0 } { $hop < 30 } { incr hop } {
      set driver [eco_clock_driver $pin]
      if { $driver eq "" } {
        break
      }
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      lappend path $name
      set ::eco_tree_cell($name) $inst
      set pin [eco_clock_input $inst]
      if { $pin eq "" } {
        break
      }
    }
    set ::eco_path($index) $path
    for { set level 0 } { $level < [llength $path] } { incr level } {
      set name [lindex $path $level]
      lappend ::eco_below($name) $index
      if { $level + 1 < [llength $path] } {
        set ::eco_parent($name) [lindex $path [expr { $level + 1 }]]
      }
    }
    incr index
  }
}

# The output pin that drives a pin's net, or nothing at the port
proc eco_clock_driver { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  set key [get_full_name $net]
  if { ![info exists ::eco_net_driver($key)] } {
    set ::eco_net_driver($key) ""
    foreach other [get_pins -quiet -of_objects $net] {
      if { [get_property $other direction] eq "output" } {
        set ::eco_net_driver($key) $other
      }
    }
  }
  return $::eco_net_driver($key)
}

# The clock input of a tree cell: CLK of a clock gate, A of a buffer
proc eco_clock_input { inst } {
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin lib_pin_name] in {CLK A} } {
      return $pin
    }
  }
  return ""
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

# The summed shortfall of the sinks under a floor latency
proc eco_clock_shortfall { floor } {
  set total 0.0
  foreach { index value } [array get ::eco_latency] {
    if { $value < $floor } {
      set total [expr { $total + $floor - $value }]
    }
  }
  return $total
}

# The latest latency under a tree cell
proc eco_clock_branch_high { name } {
  return [tcl::mathfunc::max {*}[lmap index $::eco_below($name) { set ::eco_latency($index) }]]
}

# Delay the earliest sinks until the skew reaches a target
# Each round takes the earliest sink under the floor (the latest latency
# minus the target) and tries the cells of its branch from the sink upwards.
# A cell is swapped to the next slower threshold flavour of the same
# footprint and function (eco_swap_masters), and the swap is kept when the
# latest latency does not grow and the summed shortfall under the floor
# drops. A cell whose branch holds a sink within 0.5 ps of the latest is not
# tried, and a cell is tried once. The sinks under the cell's parent are
# measured again after each trial, since a swap changes the load on the
# parent's net. The rounds end at the target or when no sink under the floor
# has a cell left to try. Every trial goes to the stream.
proc eco_clock_swaps { target stream } {
  eco_clock_tree
  eco_clock_measure [eco_clock_all]
  lassign [eco_clock_spread] low high
  set limit [expr { $high + 0.05 }]
  set floor [expr { $high - $target }]
  puts $stream [format "clock skew before: %.1f to %.1f ps, skew %.1f ps, target %.1f ps, floor %.1f ps" \
    $low $high [expr { $high - $low }] $target $floor]
  set columns "%-5s %-48s %-20s %-20s %6s %8s %8s %10s %10s  %s"
  puts $stream [format $columns round cell from to sinks earliest latest shortfall shortfall result]
  puts $stream [format $columns "" "" "" "" "" "" "" before after ""]
  set tried {}
  set stuck {}
  set swapped 0
  for { set round 1 } { 1 } { incr round } {
    lassign [eco_clock_spread] low high
    if { $high - $low <= $target } {
      break
    }
    set candidates {}
    foreach { index value } [array get ::eco_latency] {
      if { $value < $floor && [lsearch -exact -integer $stuck $index] < 0 } {
        lappend candidates [list $index $value]
      }
    }
    if { [llength $candidates] == 0 } {
      break
    }
    set sink [lindex [lsort -real -index 1 $candidates] 0 0]
    set kept 0
    foreach name $::eco_path($sink) {
      if { [dict exists $tried $name] } {
        continue
      }
      dict set tried $name 1
      set db_inst [sta::sta_to_db_inst $::eco_tree_cell($name)]
      set master [$db_inst getMaster]
      set rank [eco_flavour [$master getName]]
      set other ""
      foreach candidate [eco_swap_masters $master] {
        if { [eco_flavour [$candidate getName]] == $rank - 1 } {
          set other $candidate
        }
      }
      if { $other eq "" || [eco_clock_branch_high $name] > $limit - 0.5 } {
        continue
      }
      set affected $::eco_below($name)
      if { [info exists ::eco_parent($name)] } {
        set affected $::eco_below($::eco_parent($name))
      }
      set old_shortfall [eco_clock_shortfall $floor]
      foreach index $affected {
        set saved($index) $::eco_latency($index)
      }
      $db_inst swapMaster $other
      eco_clock_measure $affected
      lassign [eco_clock_spread] new_low new_high
      set new_shortfall [eco_clock_shortfall $floor]
      if { $new_high <= $limit && $new_shortfall < $old_shortfall - 0.05 } {
        set result kept
        set kept 1
        incr swapped
      } else {
        $db_inst swapMaster $master
        foreach index $affected {
          set ::eco_latency($index) $saved($index)
        }
        set result refused
      }
      puts $stream [format $columns $round $name [$master getName] [$other getName] \
        [llength $::eco_below($name)] [format %.1f $new_low] [format %.1f $new_high] \
        [format %.0f $old_shortfall] [format %.0f $new_shortfall] $result]
      if { $kept } {
        break
      }
    }
    if { !$kept } {
      lappend stuck $sink
    }
  }
  # Measure again from a fresh search
  sta::arrivals_invalid
  eco_clock_measure [eco_clock_all]
  lassign [eco_clock_spread] low high earliest
  set summary [format "clock skew after: %.1f to %.1f ps, skew %.1f ps (earliest %s), %d swaps" \
    $low $high [expr { $high - $low }] [lindex $::eco_sink($earliest) 1] $swapped]
  puts $stream $summary
  puts "ECO $summary"
  return $swapped
}

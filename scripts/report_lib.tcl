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

# Find the edge of a sink's clock pin that launches data
# Sinks of one master share the answer, so it is kept by master.
proc report_active_edge {pin} {
  set cell [[$pin instance] cell]
  set key "[$cell name]/[regsub {.*/} [get_full_name $pin] {}]"
  if {[info exists ::report_edges($key)]} {
    return $::report_edges($key)
  }
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  set ::report_edges($key) $active
  return $active
}

# Read a sink's clock latency at its launching edge
# BOUND is max or min. A sink that no edge of the clock reaches gives
# nothing, so that the caller reports it.
proc report_sink_latency {pin clock {bound max}} {
  set edge [report_active_edge $pin]
  if {$edge eq ""} {
    set edge rise
  }
  set arrival [get_property $pin arrival_${bound}_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return [expr {$arrival - [sta::time_sta_ui [$clock time $edge]]}]
}

# Sort a master into macro, fill, decap, tap or logic
# Fill and decap cells are both of class CORE SPACER in ASAP7, so the name
# tells them apart. Tie cells and every buffer count as logic.
proc report_kind {master} {
  set type [$master getType]
  set name [$master getName]
  if {$type eq "BLOCK" || [string match BLOCK_* $type]} {
    return macro
  }
  if {[string match DECAP* $name]} {
    return decap
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    return fill
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name] || [string match ENDCAP* $type]} {
    return tap
  }
  if {![string match CORE* $type]} {
    return other
  }
  return logic
}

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

# Run every item of a report, fail on anything unreadable, and exit
proc report_finish {name} {
  if {[catch {report_run} message]} {
    report_item 0 $name "cannot complete: $message"
  }
  report_line "$name: $::report_passed passed, $::report_failed failed"
  if {$::report_channel ne ""} {
    close $::report_channel
  }
  exit [expr {$::report_failed > 0}]
}

proc report_readable {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      error "cannot read $path"
    }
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

# Tell registers and hold buffers by their names
# Flops and latches go by master; a hold buffer is a buffer or delay cell
# that repair named hold<N>.
proc report_is_register {master_name} {
  return [regexp {^(SDF|DFF|ASYNC|DLL|DHL)} $master_name]
}

proc report_is_hold_buffer {name master_name} {
  return [expr {[regexp {(^|/)hold[0-9]+$} $name] && [regexp {^(BUF|HB)} $master_name]}]
}

# Worst slack of one property over a cell's output pins, or all its pins
# Empty where no path is constrained. The pin iterator keeps the reading
# cheap: through get_pins it took 6 ms a cell on route4's layout.
proc report_worst_slack {cell property {every_pin 0}} {
  set worst ""
  set pins [$cell pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {!$every_pin && ![$pin is_driver]} {
      continue
    }
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  $pins finish
  return $worst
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

# Ask the flow for a list variable as a stage will see it
proc report_flow_list {config name} {
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set, so $name cannot be read"
  }
  set output [exec make -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$config print-$name 2>@1]
  if {![regexp -line "^$name: *(.*\\S)\\s*$" $output -> value]} {
    error "the flow does not set $name"
  }
  return $value
}

# Annotate the parasitics of a database and say where they came from
# A routed database without SPEF is extracted with the platform's rules,
# and the extraction is written and read back as SPEF: on its own it left
# every net unannotated for the timer (739 clk nets of release 1.1).
# Otherwise the estimate follows the global route, or the placement when the
# database holds no global route. PLATFORM_DIR and the wire layers
# (flow/place_rc.tcl) must be set first. A session with several corners
# names them in CORNERS, so that each reads the SPEF.
proc report_parasitics {block spef {corners {}}} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$spef ne ""} {
    report_read_spef $spef $corners
    return "SPEF $spef"
  }
  if {$routed} {
    set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set channel [file tempfile file report.spef]
    close $channel
    write_spef $file
    report_read_spef $file $corners
    file delete $file
    return "extracted from the routed wires with [file tail $rules], no SPEF given"
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "estimated from the global route"
  }
  estimate_parasitics -placement
  return "estimated from the placement"
}

# Read a SPEF at each named corner, or once without corners
# Without -corner, read_spef annotates one corner of a session only. In the
# clock report's session with SS and FF, the FF latencies on a routed SPEF
# then came out up to 9.9 ps early against a session with FF alone.
proc report_read_spef {file corners} {
  if {[llength $corners] == 0} {
    read_spef $file
    return
  }
  foreach corner $corners {
    read_spef -corner $corner $file
  }
}

# Find the cells of the clock networks
# From each clock's source ports forward through buffers, inverters and
# clock gates (ICG*), up to the registers and macros. Dummy loads, buffers
# whose output drives nothing, count too. Returns a dict from instance
# name to 1.
proc report_clock_cells {block} {
  set cells {}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $cells $name]} {
        continue
      }
      set inputs 0
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          incr inputs
        } elseif {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend outputs [$other getNet]
        }
      }
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || ($inputs == 1 && [llength $outputs] <= 1 && [report_kind [$inst getMaster]] eq "logic"
        && ![report_is_register $master])} {
        dict set cells $name 1
        lappend nets {*}$outputs
      }
    }
  }
  return $cells
}

# Read each cell's leakage in watts from Liberty files
# A group without a condition gives a supply pin's mean over the cell's
# states, and a pin with conditional groups only takes their mean. The
# pins are added up. The timer's own figure weighs each condition as if its
# pins were independent, so (A * !Y) of an inverter counted a quarter and
# the inverter half its leakage.
proc report_liberty_leakage {files} {
  set table {}
  foreach file $files {
    if {[string match *.gz $file]} {
      set stream [open "|zcat $file"]
    } else {
      set stream [open $file]
    }
    set unit 1e-12
    set cell ""
    set group 0
    while {[gets $stream line] >= 0} {
      if {[string first leakage $line] < 0 && [string first cell $line] < 0 && !$group} {
        continue
      }
      if {[regexp {^\s*leakage_power_unit\s*:\s*"?([0-9.]+)([a-zA-Z]+)"?} $line -> scale prefix]} {
        set unit [expr {$scale * [dict get {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3 W 1.0} $prefix]}]
      } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        if {$cell ne ""} {
          dict set table $cell [report_leakage_sum $pins $fallback]
        }
        set cell $name
        set pins {}
        set fallback ""
      } elseif {[regexp {^\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)} $line -> value]} {
        set fallback [expr {$value * $unit}]
      } elseif {[regexp {^\s*leakage_power\s*\(} $line]} {
        set group 1
        set value ""
        set when ""
        set pin ""
      } elseif {$group && [regexp {^\s*value\s*:\s*"?([-0-9.eE+]+)} $line -> value]} {
      } elseif {$group && [regexp {^\s*when\s*:\s*"([^"]*)"} $line -> when]} {
      } elseif {$group && [regexp {^\s*related_pg_pin\s*:\s*"?(\w+)} $line -> pin]} {
      } elseif {$group && [string first "\}" $line] >= 0} {
        set group 0
        if {$value ne "" && $cell ne ""} {
          dict lappend pins $pin [list [expr {$when eq ""}] [expr {$value * $unit}]]
        }
      }
    }
    if {$cell ne ""} {
      dict set table $cell [report_leakage_sum $pins $fallback]
    }
    close $stream
  }
  return $table
}

proc report_leakage_sum {pins fallback} {
  if {[dict size $pins] == 0} {
    return $fallback
  }
  set total 0.0
  dict for {pin groups} $pins {
    set plain [lsearch -all -inline -index 0 $groups 1]
    set chosen [expr {[llength $plain] > 0 ? $plain : $groups}]
    set sum 0.0
    foreach group $chosen {
      set sum [expr {$sum + [lindex $group 1]}]
    }
    set total [expr {$total + $sum / [llength $chosen]}]
  }
  return $total
}

# ECO timing summary and cell swaps

source $::env(ECO_REPORT_LIB_TCL)
source $::env(ECO_CLOCK_TCL)
source $::env(ECO_RECOVER_TCL)

# Read one SPEF for both corners
# ASAP7 has one extraction rule set, so both corners read the same SPEF, as
# sign-off does.
proc eco_read_spef { name } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$name.spef
  }
}

# Extract the routed wires into eco_NAME.spef
# Extraction rewrites the wires, so a session extracts only after it has
# written its database, and never routes after it.
proc eco_extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_$name.spef
}

# Count the pins over their slew limit
proc eco_slew_count { name } {
  set file $::env(REPORTS_DIR)/eco_slew_$name.rpt
  report_check_types -max_slew -violators > $file
  set count 0
  set stream [open $file]
  while { [gets $stream line] >= 0 } {
    if { [string match *VIOLATED* $line] } {
      incr count
    }
  }
  close $stream
  return $count
}

# Print the worst slacks, the slew count and the clk skew, and return them
# Setup is timed at the slow corner and hold at the fast corner, and the
# skew is the clock report's, at the slow corner (eco_clock.tcl). Arrivals
# are searched again first, because the timer's own worst slack and TNS go
# stale across swapMaster. After four swaps on the placed design it reported
# -94.2 ps at the slow corner, where a new search found -51.4 ps.
proc eco_report { name } {
  sta::arrivals_invalid
  set figures [dict create \
    setup [sta::worst_slack -corner slow -max] \
    tns [sta::total_negative_slack -corner slow -max] \
    hold [sta::worst_slack -corner fast -min] \
    slew [eco_slew_count $name] \
    skew [eco_clock_skew]]
  dict with figures {
    puts "ECO $name: setup [format %.2f $setup] ps, hold [format %.2f $hold] ps,\
      setup TNS [format %.1f $tns] ps, slew violations $slew, clk skew [format %.1f $skew] ps"
  }
  return $figures
}

# Write the figures before and after the ECO side by side
# Each figure is judged on its own: slacks are better when higher, and the
# slew count and the skew when lower.
proc eco_compare { before after title } {
  set rows {
    setup "setup WNS at slow (ps)" %.2f
    tns "setup TNS at slow (ps)" %.1f
    hold "hold WNS at fast (ps)" %.2f
    slew "slew violations" %d
    skew "clk skew at slow (ps)" %.1f
  }
  set lines [list $title [format "%-24s %11s %11s %11s  %s" figure before after change result]]
  set better 0
  foreach {key label form} $rows {
    set old [dict get $before $key]
    set new [dict get $after $key]
    set change [expr { $key in {slew skew} ? $old - $new : $new - $old }]
    set shown [format [string map {% %+} $form] [expr { $new - $old }]]
    if { $change > 0 } {
      set result better
      incr better
    } elseif { $change < 0 } {
      set result worse
    } else {
      set result same
    }
    lappend lines [format "%-24s %11s %11s %11s  %s" $label [format $form $old] [format $form $new] $shown $result]
  }
  lappend lines "better on $better of [expr { [llength $rows] / 3 }] figures"
  set stream [open $::env(REPORTS_DIR)/eco_figures.rpt w]
  foreach line $lines {
    puts $line
    puts $stream $line
  }
  close $stream
}

# Keep and read the figures between sessions
proc eco_save_figures { figures name } {
  set stream [open $::env(RESULTS_DIR)/eco_$name.figures w]
  puts $stream $figures
  close $stream
}

proc eco_load_figures { name } {
  set stream [open $::env(RESULTS_DIR)/eco_$name.figures]
  set figures [string trim [read $stream]]
  close $stream
  return $figures
}

# Compare the footprints of two masters
# They match when they have the same size, the same terminals with the same
# pin boxes on every layer, and the same obstructions on the routing and cut
# layers. Obstructions on other layers are left out, since the threshold
# flavours differ only in their implant boxes.
proc eco_same_footprint { first second } {
  if { [$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight] } {
    return 0
  }
  set footprints {}
  foreach master [list $first $second] {
    set shapes {}
    foreach mterm [$master getMTerms] {
      lappend shapes [list terminal [$mterm getName]]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list pin [$mterm getName] {*}[eco_box $box]]
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if { [$box isVia] || [$layer getType] in {ROUTING CUT} } {
        lappend shapes [list obstruction {*}[eco_box $box]]
      }
    }
    lappend footprints [lsort $shapes]
  }
  return [expr { [lindex $footprints 0] eq [lindex $footprints 1] }]
}

proc eco_box { box } {
  if { [$box isVia] } {
    set layer [[$box getTechVia] getName]
  } else {
    set layer [[$box getTechLayer] getName]
  }
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rank the threshold flavours from slow to fast
proc eco_flavour { name } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] } {
    return [lsearch {R L SL} $flavour]
  }
  return -1
}

# List the masters that can take a master's place on the routed layout
# A candidate has the same function and timing arcs in the Liberty and the
# same footprint, and DONT_USE_CELLS does not bar it.
proc eco_swap_masters { master } {
  set name [$master getName]
  if { [info exists ::eco_masters($name)] } {
    return $::eco_masters($name)
  }
  set found {}
  set cell [lindex [get_lib_cells -quiet $name] 0]
  if { $cell ne "" } {
    foreach library [[ord::get_db] getLibs] {
      foreach other [$library getMasters] {
        set other_name [$other getName]
        if { $other_name eq $name || [$other getWidth] != [$master getWidth]
          || [$other getHeight] != [$master getHeight] } {
          continue
        }
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
          if { [string match $pattern $other_name] } {
            set barred 1
          }
        }
        set other_cell [lindex [get_lib_cells -quiet $other_name] 0]
        if { !$barred && $other_cell ne "" && [sta::equiv_cells $cell $other_cell]
          && [eco_same_footprint $master $other] } {
          lappend found $other
        }
      }
    }
  }
  set ::eco_masters($name) $found
  return $found
}

# Count the SLVT cells among the logic cells
# Logic cells are sorted by the layout report's own classes (report_kind).
proc eco_count_slvt { } {
  set ::eco_slvt 0
  set ::eco_logic 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [report_kind $master] ne "logic" } {
      continue
    }
    incr ::eco_logic
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr ::eco_slvt
    }
  }
  return [format "%d of %d logic cells, %.2f%%" $::eco_slvt $::eco_logic \
    [expr { 100.0 * $::eco_slvt / $::eco_logic }]]
}

# Read the slacks through an instance's outputs
# Returns the worst setup and hold slack, each empty where no path is
# constrained. Pin slacks are taken over both corners, which on this design
# gives the slow corner for setup and the fast corner for hold. They are
# updated incrementally after a swap, whereas a path search through the
# pins starts over, which made the swaps seven times slower.
proc eco_through { inst } {
  return [list [report_worst_slack $inst slack_max] [report_worst_slack $inst slack_min]]
}

# Try an instance's candidates and keep the best
# A cell whose paths meet the margin after earlier swaps is left as it is.
# A setup swap must gain ECO_SWAP_GAIN at the slow corner, and the hold
# slack through the cell at the fast corner must stay above the hold margin
# or no worse than before. A hold swap must gain as much at the fast corner
# and leave the setup slack through the cell above the setup margin. Every
# trial goes to the swap report.
proc eco_try_swap { step inst stream } {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set rank [eco_flavour [$master getName]]
  set candidates {}
  foreach other [eco_swap_masters $master] {
    set other_rank [eco_flavour [$other getName]]
    if { $step eq "setup" ? $other_rank >= $rank : $other_rank < $rank } {
      lappend candidates $other
    }
  }
  if { [llength $candidates] == 0 } {
    return 0
  }
  lassign [eco_through $inst] setup hold
  if { $setup eq "" || ($step eq "hold" && $hold eq "") } {
    return 0
  }
  if { $step eq "setup" ? $setup >= $::env(ECO_SETUP_MARGIN) : $hold >= $::env(ECO_HOLD_MARGIN) } {
    return 0
  }
  set best ""
  foreach other $candidates {
    set change [expr { [string match *_SL [$other getName]] - [string match *_SL [$master getName]] }]
    if { $change > 0 && 100.0 * ($::eco_slvt + 1) >= $::env(ECO_SLVT_SHARE) * $::eco_logic } {
      set result "share"
      lassign {"" ""} new_setup new_hold
    } else {
      $db_inst swapMaster $other
      lassign [eco_through $inst] new_setup new_hold
      $db_inst swapMaster $master
      if { $step eq "setup" } {
        set gain [expr { $new_setup - $setup }]
        set hold_kept [expr { $new_hold eq "" || $hold eq "" || $new_hold >= $::env(ECO_HOLD_MARGIN)
          || $new_hold >= $hold }]
        set result [expr { $gain < $::env(ECO_SWAP_GAIN) ? "no gain" : ($hold_kept ? "kept" : "hold") }]
      } else {
        set gain [expr { $new_hold - $hold }]
        set setup_kept [expr { $new_setup ne "" && $new_setup >= $::env(ECO_SETUP_MARGIN) }]
        set result [expr { $gain < $::env(ECO_SWAP_GAIN) ? "no gain" : ($setup_kept ? "kept" : "setup") }]
      }
      if { $result eq "kept" && ($best eq "" || $gain > [lindex $best 1]) } {
        set best [list $other $gain $change $new_setup $new_hold]
      }
    }
    puts $stream [format "%-5s %-22s %-22s %9s %9s %9s %9s  %-7s %s" $step [$master getName] \
      [$other getName] [eco_ps $setup] [eco_ps $new_setup] [eco_ps $hold] [eco_ps $new_hold] \
      $result [$db_inst getName]]
  }
  if { $best eq "" } {
    return 0
  }
  lassign $best other gain change
  $db_inst swapMaster $other
  incr ::eco_slvt $change
  return 1
}

proc eco_ps { slack } {
  if { $slack eq "" } {
    return -
  }
  return [format %.2f $slack]
}

# Swap cells on the worst failing paths of one check
# Each round takes the ECO_SWAP_PATHS worst paths under the margin, setup
# at the slow corner or hold at the fast corner, and tries every cell on
# them once. Clock cells and registers keep their masters, so that no clock
# arrival moves. The rounds end when no path is under the margin, no new
# cell is on them or no swap of a round pays. Each round prints the worst
# slack of its own path search, which stays right across the swaps where
# the timer's worst slack does not (eco_report).
proc eco_swap_paths { step stream } {
  if { $step eq "setup" } {
    lassign [list max slow $::env(ECO_SETUP_MARGIN)] delay scene margin
  } else {
    lassign [list min fast $::env(ECO_HOLD_MARGIN)] delay scene margin
  }
  set tried {}
  set swapped 0
  for { set round 1 } { 1 } { incr round } {
    set start [clock seconds]
    set pins {}
    set ends [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
      -slack_max $margin -group_path_count $::env(ECO_SWAP_PATHS) -endpoint_path_count 1]
    set paths [llength $ends]
    set worst [expr { $paths ? [get_property [lindex $ends 0] slack] : 0 }]
    foreach end $ends {
      foreach point [get_property $end points] {
        lappend pins [get_property $point pin]
      }
    }
    if { $paths == 0 } {
      puts "ECO $step: no path under the $margin ps margin"
      break
    }
    set insts {}
    foreach pin $pins {
      if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if { [dict exists $tried $name] } {
        continue
      }
      dict set tried $name 1
      set fixed [[sta::sta_to_db_inst $inst] isDoNotTouch]
      foreach inst_pin [get_pins -of_objects $inst] {
        if { [get_property $inst_pin is_clock] } {
          set fixed 1
        }
      }
      if { !$fixed } {
        lappend insts $inst
      }
    }
    if { [llength $insts] == 0 } {
      puts "ECO $step: no cell left to try on the paths under the $margin ps margin"
      break
    }
    set kept 0
    foreach inst $insts {
      incr kept [eco_try_swap $step $inst $stream]
    }
    incr swapped $kept
    puts "ECO $step round $round: $paths paths from [format %.2f $worst] ps,\
      [llength $insts] cells tried, $kept swapped in [expr { [clock seconds] - $start }] s"
    if { $kept == 0 } {
      puts "ECO $step: no swap pays on the paths under the $margin ps margin"
      break
    }
  }
  return $swapped
}

# Split the long wires of the nets over a slew or capacitance limit
# On the routed layout of the release run rel13 the nets over the slew limit
# at SS were long wires, and their slew came from the wire: u_rotate/net11286
# left its BUFx10 at 40.8 ps and reached its three loads 92 um away at
# 328 ps, and the same BUFx10 in SLVT still gave 323 ps. The scan hops from
# u_line_buffer's SDFHx1 over 98 um gave 330 to 340 ps, and 405 to 413 ps
# once the recovery had moved those flops to RVT. A stronger driver does not
# shorten the wire, so a buffer goes half-way from the driver to the loads
# that lie more than half the net's span away, and drives those loads. Each
# cell then drives half the wire. The buffer's nets have no parasitics until
# the extraction at the end of the stage, so the figures before it are
# estimates. Nets with a port, and nets that span less than
# ECO_SPLIT_SPAN_MIN (um), are listed and left. Returns the number of
# buffers added.
proc eco_split_nets { buffer stream } {
  # Each corner has its own library, so take the first cell of the name
  set cell [lindex [get_lib_cells -quiet */$buffer] 0]
  if { $cell eq "" } {
    error "the split buffer $buffer is not in the loaded libraries"
  }
  set nets {}
  foreach name [dict keys [eco_recover_limits]] {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      error "the split cannot find the pin $name of a limit report"
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  puts $stream [format "%-40s %-28s %5s %8s %5s  %s" net driver loads span_um far result]
  dict for {name net} $nets {
    if { [llength [[sta::sta_to_db_net $net] getBTerms]] > 0 } {
      puts $stream [format "%-40s %-28s %5s %8s %5s  %s" $name - - - - "left: a port is on the net"]
      continue
    }
    set driver ""
    set places {}
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      set box [[$iterm getInst] getBBox]
      set place [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]]
      if { [$pin is_driver] } {
        set driver $pin
        set origin $place
      } else {
        dict set places $pin $place
      }
    }
    if { $driver eq "" || [dict size $places] == 0 } {
      puts $stream [format "%-40s %-28s %5d %8s %5s  %s" $name - [dict size $places] - - "left: no driver or no load"]
      continue
    }
    lassign $origin x0 y0
    set span 0.0
    dict for {pin place} $places {
      lassign $place x y
      set span [expr { max($span, abs($x - $x0) + abs($y - $y0)) }]
    }
    if { $span < $::env(ECO_SPLIT_SPAN_MIN) } {
      puts $stream [format "%-40s %-28s %5d %8.1f %5s  %s" $name [get_full_name [get_cells -of_objects $driver]] \
        [dict size $places] $span - "left: span under ECO_SPLIT_SPAN_MIN"]
      continue
    }
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    dict for {pin place} $places {
      lassign $place x y
      if { abs($x - $x0) + abs($y - $y0) > $span / 2.0 } {
        lappend far $pin
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
    }
    set x [expr { ($x0 + $sum_x / [llength $far]) / 2.0 }]
    set y [expr { ($y0 + $sum_y / [llength $far]) / 2.0 }]
    insert_buffer -buffer_cell $cell -load_pins $far -location [list $x $y] \
      -buffer_name eco_split_ -net_name eco_split_net_
    incr added
    puts $stream [format "%-40s %-28s %5d %8.1f %5d  %s" $name [get_full_name [get_cells -of_objects $driver]] \
      [dict size $places] $span [llength $far] [format "buffer at %.2f %.2f" $x $y]]
  }
  return $added
}

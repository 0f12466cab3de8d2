# Leakage recovery by threshold swaps on the routed design
#
# Cells move to the RVT master of the same footprint and pins, so that no
# wire changes and the extraction stays exact. Candidates are taken slackest
# first, in rounds of falling slack thresholds (ECO_RECOVER_THRESHOLDS): each
# round swaps every cell left whose slack is at least its threshold, on the
# slacks as the last round left them. After each round every path
# is timed again, and the round's cells on a path that broke a check go back
# to their masters: setup under ECO_RECOVER_SETUP_MARGIN at the slow corner,
# which keeps release 1.1's margin on the return network, hold
# under ECO_HOLD_MARGIN at the fast corner, or a pin over its slew or
# capacitance limit. A path that was already under a margin before the
# recovery may not get worse. A refused cell is not tried again.

# Find the RVT master that can take an LVT master's place
# It has the same function, timing arcs and footprint (eco_same_footprint).
# SLVT cells keep their flavour, since repair chose them for their speed.
# A DONT_USE_CELLS pattern bars it only where it does not bar the master
# itself, since the bars on scan flops and clock gates keep synthesis and
# repair from adding them, not the flops in place from changing flavour.
proc eco_recover_master { master } {
  set name [$master getName]
  if { [info exists ::eco_rvt($name)] } {
    return $::eco_rvt($name)
  }
  set found ""
  if { [regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R twin] } {
    set other [[ord::get_db] findMaster $twin]
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set other_cell [lindex [get_lib_cells -quiet */$twin] 0]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $twin] && ![string match $pattern $name] } {
        set barred 1
      }
    }
    if { $other ne "NULL" && $cell ne "" && $other_cell ne "" && !$barred
      && [sta::equiv_cells $cell $other_cell] && [eco_same_footprint $master $other] } {
      set found $other
    }
  }
  set ::eco_rvt($name) $found
  return $found
}

# List the cells that may change flavour
# Logic cells, scan flops and hold buffers, each with an RVT twin. Clock tree
# cells (report_clock_cells) and clock gates keep their masters, and so do
# the synchronizers' plain flops (DFF*), whose resolution time would grow.
proc eco_recover_candidates { } {
  set clocked [report_clock_cells [ord::get_db_block]]
  set candidates {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set name [$master getName]
    if { [report_kind $master] ne "logic" || [$inst isDoNotTouch] || [string match ICG* $name]
      || [string match DFF* $name] || [eco_recover_master $master] eq "" } {
      continue
    }
    if { [dict exists $clocked [$inst getName]] } {
      continue
    }
    lappend candidates $cell
  }
  return $candidates
}

# Worst setup slack of a cell in ps, empty when no path is constrained
# A logic cell's is the worst at its outputs. A flop's counts its inputs
# too, for its own setup check.
proc eco_recover_slack { cell } {
  set flop [string match SDF* [[[sta::sta_to_db_inst $cell] getMaster] getName]]
  return [report_worst_slack $cell slack_max $flop]
}

# Endpoints under a margin, with their slacks
proc eco_recover_ends { delay scene margin } {
  set ends {}
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
    -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set points [get_property $end points]
    set pin [get_property [lindex $points end] pin]
    dict set ends [get_full_name $pin] [list [get_property $end slack] $points]
  }
  return $ends
}

# Pins over a slew or capacitance limit at the slow corner
# The report goes to a file, since with_output_to_variable caught none of it.
proc eco_recover_limits { } {
  set pins {}
  set file $::env(REPORTS_DIR)/eco_recover_limits.rpt
  foreach check {-max_slew -max_capacitance} {
    report_check_types $check -violators > $file
    set stream [open $file]
    while { [gets $stream line] >= 0 } {
      if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } {
        dict set pins $pin 1
      }
    }
    close $stream
  }
  return $pins
}

# Find the cells of a round that sit on a broken path
# Setup and hold paths count when they are under their margin and either were
# not before or got worse. A pin over a limit that it met before blames its
# net's driver. Pins are found by their full names, since names with
# brackets match nothing as patterns.
proc eco_recover_broken { round } {
  upvar ::eco_recover_before before
  set blamed {}
  foreach {check delay scene margin} [list setup max slow $::env(ECO_RECOVER_SETUP_MARGIN) hold min fast $::env(ECO_HOLD_MARGIN)] {
    dict for {pin entry} [eco_recover_ends $delay $scene $margin] {
      lassign $entry slack points
      set old [dict get $before $check]
      if { [dict exists $old $pin] && $slack >= [dict get $old $pin] - 0.01 } {
        continue
      }
      foreach point $points {
        set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if { [dict exists $round $name] } {
          dict set blamed $name $check
        }
      }
    }
  }
  foreach name [dict keys [eco_recover_limits]] {
    if { [dict exists [dict get $before limits] $name] } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      error "recovery cannot find the pin $name of a limit report"
    }
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      set driver [get_full_name [get_cells -of_objects $other]]
      if { [$other is_driver] && [dict exists $round $driver] } {
        dict set blamed $driver limit
      }
    }
  }
  return $blamed
}

# Count the setup endpoints under 10, 20 and 40 ps
proc eco_recover_near { } {
  set slacks [lmap end [find_timing_paths -path_delay max -scenes slow -slack_max 40 \
    -group_path_count 100000 -endpoint_path_count 1] { get_property $end slack }]
  set counts {}
  foreach limit {10 20 40} {
    set count 0
    foreach slack $slacks {
      if { $slack < $limit } {
        incr count
      }
    }
    lappend counts $count
  }
  return [join $counts ", "]
}

proc eco_recover_swap { cell master } {
  [sta::sta_to_db_inst $cell] swapMaster $master
}

# Sum the standard-cell leakage at the slow corner in uW
proc eco_recover_leakage { } {
  if { ![info exists ::eco_leakages] } {
    set ::eco_leakages [report_liberty_leakage $::env(SLOW_LIB_FILES)]
  }
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [report_kind $master] eq "logic" } {
      set total [expr { $total + [dict get $::eco_leakages [$master getName]] }]
    }
  }
  return [expr { $total * 1e6 }]
}

# Recover leakage, report every round to a stream, and return the swaps
proc eco_recover_note { start text } {
  puts "ECO recovery: $text at [expr { [clock seconds] - $start }] s"
}

proc eco_recover { stream } {
  set start [clock seconds]
  sta::arrivals_invalid
  set ::eco_recover_before [dict create \
    setup [dict map {pin entry} [eco_recover_ends max slow $::env(ECO_RECOVER_SETUP_MARGIN)] { lindex $entry 0 }] \
    hold [dict map {pin entry} [eco_recover_ends min fast $::env(ECO_HOLD_MARGIN)] { lindex $entry 0 }] \
    limits [eco_recover_limits]]
  eco_recover_note $start "paths before the recovery found"
  set ends_before [eco_recover_near]
  set leakage_before [eco_recover_leakage]
  eco_recover_note $start "leakage summed"
  set candidates [eco_recover_candidates]
  eco_recover_note $start "[llength $candidates] candidates found"
  puts $stream [format "recovery: %d candidates, standard-cell leakage %.1f uW at the slow corner, before: %d setup and %d hold endpoints under margin, %d limit pins" \
    [llength $candidates] $leakage_before [dict size [dict get $::eco_recover_before setup]] \
    [dict size [dict get $::eco_recover_before hold]] [dict size [dict get $::eco_recover_before limits]]]
  puts $stream "setup endpoints at the slow corner under 10, 20 and 40 ps before: $ends_before"
  puts $stream [format "%-8s %8s %8s %8s %8s %6s %s" round "slack>=" tried reverted kept passes seconds]

  set swapped {}
  set refused {}
  set left $candidates
  foreach threshold $::env(ECO_RECOVER_THRESHOLDS) {
    set round_start [clock seconds]
    set round {}
    set next {}
    foreach cell $left {
      set slack [eco_recover_slack $cell]
      set name [get_full_name $cell]
      if { $slack ne "" && $slack < $threshold } {
        lappend next $cell
        continue
      }
      dict set round $name [list $cell [[sta::sta_to_db_inst $cell] getMaster]]
    }
    dict for {name entry} $round {
      lassign $entry cell master
      eco_recover_swap $cell [eco_recover_master $master]
    }
    set tried [dict size $round]
    set reverted 0
    for { set pass 1 } { $pass <= 20 && [dict size $round] > 0 } { incr pass } {
      sta::arrivals_invalid
      set blamed [eco_recover_broken $round]
      if { [dict size $blamed] == 0 } {
        break
      }
      dict for {name check} $blamed {
        lassign [dict get $round $name] cell master
        eco_recover_swap $cell $master
        dict unset round $name
        dict set refused $name $check
        incr reverted
      }
    }
    if { $pass > 20 } {
      error "recovery round at $threshold ps still breaks paths after 20 passes"
    }
    dict for {name entry} $round {
      dict set swapped $name [lindex $entry 1]
    }
    set left $next
    puts $stream [format "%-8s %8s %8d %8d %8d %6d %d" round $threshold $tried $reverted \
      [dict size $round] $pass [expr { [clock seconds] - $round_start }]]
    flush $stream
  }

  # Sum up by class and by the check that refused a cell
  set classes {}
  dict for {name master} $swapped {
    set kind [expr { [string match SDF* [$master getName]] ? "flops" : ([report_is_hold_buffer $name [$master getName]] ? "hold buffers" : "logic") }]
    dict incr classes $kind
  }
  set checks {}
  dict for {name check} $refused {
    dict incr checks $check
  }
  sta::arrivals_invalid
  set leakage_after [eco_recover_leakage]
  set summary [format "recovery: %d of %d candidates to RVT (%s), %d refused (%s), %d under the last threshold, leakage %.1f to %.1f uW at the slow corner, %d s" \
    [dict size $swapped] [llength $candidates] [join [lmap {key value} $classes {string cat $key " " $value}] ", "] \
    [dict size $refused] [join [lmap {key value} $checks {string cat $key " " $value}] ", "] \
    [llength $left] $leakage_before $leakage_after [expr { [clock seconds] - $start }]]
  puts $stream "setup endpoints at the slow corner under 10, 20 and 40 ps after: [eco_recover_near]"
  puts $stream $summary
  puts "ECO $summary"
  return [dict size $swapped]
}

# Hold buffers and hold slack of a routed run

set project [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set step [setting HOLD_STEP buffers]
set results [setting HOLD_RESULTS $project/build/flow/results/asap7/sabah_lsu/base]
set signoff [setting HOLD_SIGNOFF $project/build/signoff/full]
set folder [setting HOLD_FOLDER $project/build/hold]
file mkdir $folder
puts "Hold: step $step, results in $folder"

# Print a line and copy it to the report
proc emit {channel line} {
  puts $channel $line
  puts $line
}

# Ask the flow for a list variable as a stage sees it
proc flow_list {name} {
  set config [file join $::project flow config.mk]
  set output [exec make -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$config print-$name 2>@1]
  if {![regexp -line "^$name: *(.*\\S)\\s*$" $output -> value]} {
    error "the flow does not set $name"
  }
  return $value
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]}
}

proc is_hold_buffer {inst} {
  expr {[regexp {(^|/)hold[0-9]+$} [$inst getName]] && [is_buffer $inst]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Name the class of a load pin
proc load_class {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match fakeram7_* $master]} {
    return [expr {[string match wd_in* $pin] ? "SRAM data" : "SRAM address and control"}]
  }
  if {[string match fakeregfile_* $master]} {
    return [expr {[string match wdata_in* $pin] ? "register file data" : "register file address and control"}]
  }
  if {[regexp {^(SDF|DFF|ASYNC)} $master]} {
    switch -- $pin {
      SI { return "scan input (SI)" }
      SE { return "scan enable (SE)" }
      D { return "functional D" }
    }
    return "flop $pin"
  }
  if {[string match ICG* $master]} {
    return "clock gate $pin"
  }
  return "logic gate input"
}

# Find the loads that a net reaches through buffers
proc forward_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL"} {
      continue
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list [$bterm getName] "output port"]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [output_net $inst]
      } else {
        lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" [load_class $iterm]]
      }
    }
  }
  return $found
}

# Count the hold buffers in series ahead of a pin
proc chain_depth {net} {
  set depth 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    if {[is_hold_buffer [$driver getInst]]} {
      incr depth
    }
    set net [input_net [$driver getInst]]
  }
  return $depth
}

# Tell whether a net is fed, through buffers, from an input port
proc from_port {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return 1
        }
      }
      return 0
    }
    if {![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [input_net [$driver getInst]]
  }
  return 0
}

# Write the hold slack of every endpoint at one corner
proc write_slacks {file corner} {
  set arguments [list -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
  if {$corner ne ""} {
    lappend arguments -corner $corner
  }
  set out [open $file w]
  foreach end [sta::find_timing_paths {*}$arguments] {
    set pin [string map {\\ ""} [get_full_name [$end pin]]]
    set start [string map {\\ ""} [get_full_name [get_property $end startpoint]]]
    puts $out [format "%.3f\t%s\t%s" [expr {[$end slack] * 1e12}] $pin $start]
  }
  close $out
  puts "Hold: [file tail $file] written"
}

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc read_slacks {file} {
  if {![file exists $file]} {
    error "$file is missing, so run its step first"
  }
  set slacks {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] slack pin start
    if {![dict exists $slacks $pin] || $slack < [lindex [dict get $slacks $pin] 0]} {
      dict set slacks $pin [list $slack $start]
    }
  }
  close $channel
  if {[dict size $slacks] == 0} {
    error "$file holds no endpoint"
  }
  return $slacks
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc summary {values} {
  if {[llength $values] == 0} {
    return [format "%7d %8s %8s %8s" 0 - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%7d %8.2f %8.2f %8.2f" [llength $values] $mean [percentile $values 0.05] [tcl::mathfunc::min {*}$values]]
}

switch -- $step {
  buffers {
    # Walk forward from every hold buffer
    # A load on a logic gate is no endpoint, so a buffer that also reaches an
    # endpoint counts for that endpoint. One that reaches endpoints of two
    # classes is counted as shared.
    set database [setting HOLD_DATABASE $results/6_final.odb]
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    puts "Hold: counting the hold buffers of [file tail $database]"
    set total 0
    set total_area 0.0
    set buffers {}
    set area {}
    set ported {}
    set served {}
    foreach inst [$block getInsts] {
      if {![is_hold_buffer $inst]} {
        continue
      }
      incr total
      set master [$inst getMaster]
      set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set total_area [expr {$total_area + $cell_area}]
      set classes {}
      set gates {}
      foreach load [forward_loads [output_net $inst]] {
        lassign $load name class
        if {$class eq "logic gate input"} {
          lappend gates $name
        } else {
          lappend classes $class
          dict set served $class $name 1
        }
      }
      set classes [lsort -unique $classes]
      if {[llength $classes] == 1} {
        set key [lindex $classes 0]
      } elseif {[llength $classes] > 1} {
        set key "shared between classes"
      } else {
        set key "logic gate input"
        foreach name $gates {
          dict set served $key $name 1
        }
      }
      dict incr buffers $key
      dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + $cell_area}]
      dict incr ported $key [from_port [input_net $inst]]
    }
    if {$total == 0} {
      error "no hold buffer (hold*) found in $database"
    }

    # Measure the longest chain ahead of each class
    set longest {}
    dict for {class pins} $served {
      set deepest 0
      foreach name [dict keys $pins] {
        if {[string first / $name] < 0} {
          set net [[$block findBTerm $name] getNet]
        } else {
          set slash [string last / $name]
          set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
          set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        }
        set deepest [expr {max($deepest, [chain_depth $net])}]
      }
      dict set longest $class $deepest
    }

    # Write the table
    set file [file join $folder buffers_[file rootname [file tail $database]].txt]
    set out [open $file w]
    set format "%-36s %9s %8s %8s %9s %8s %9s"
    emit $out [format $format class endpoints buffers "per end" "from port" longest "area um2"]
    set endpoints 0
    set total_ported 0
    foreach class [lsort -unique [concat [dict keys $buffers] [dict keys $served]]] {
      set count [expr {[dict exists $served $class] ? [dict size [dict get $served $class]] : 0}]
      set held [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : 0}]
      set from [expr {[dict exists $ported $class] ? [dict get $ported $class] : 0}]
      set class_area [expr {[dict exists $area $class] ? [dict get $area $class] : 0.0}]
      set depth [expr {[dict exists $longest $class] ? [dict get $longest $class] : "-"}]
      incr endpoints $count
      incr total_ported $from
      emit $out [format $format $class $count $held [format %.2f [expr {$count ? double($held) / $count : 0}]] \
        $from $depth [format %.1f $class_area]]
    }
    emit $out [format $format total $endpoints $total [format %.2f [expr {double($total) / $endpoints}]] \
      $total_ported "" [format %.1f $total_area]]
    close $out
  }

  flow {
    # Load the database as global routing left it, with both corners
    define_corners slow fast
    foreach library [flow_list SLOW_LIB_FILES] {
      read_liberty -corner slow $library
    }
    foreach library [flow_list FAST_LIB_FILES] {
      read_liberty -corner fast $library
    }
    set stage [setting HOLD_STAGE 5_1_grt]
    read_db $results/$stage.odb
    read_sdc $results/$stage.sdc
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    source $project/flow/place_rc.tcl
    set_propagated_clock [all_clocks]

    # Estimate the wires as the stage does
    set parasitics [setting HOLD_PARASITICS global_routing]
    estimate_parasitics -$parasitics
    report_worst_slack -min
    write_slacks [file join $folder flow_${stage}_$parasitics.tsv] fast
  }

  signoff {
    # Load the routed database with one corner, as sign-off does
    # The flop views are sign-off's own copies where it wrote them: their
    # clock gates have no condition on the clock arc, so a gate whose SE is
    # held at 1 in shift mode still passes the clock.
    set corner [setting HOLD_CORNER FF]
    set mode [setting HOLD_MODE func]
    set list [dict get {FF BC_NLDM_LIB_FILES SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES} $corner]
    foreach library [concat [flow_list $list] [flow_list ADDITIONAL_LIBS]] {
      set copy $signoff/liberty[string map {.gz ""} $library]
      if {[file exists $copy]} {
        set library $copy
      }
      read_liberty $library
    }
    read_db [setting HOLD_DATABASE $results/6_final.odb]

    # Unescape the slashes in names
    # Sign-off's extraction renamed the cells and nets that the tree builder
    # named with an escaped slash, and its SPEF uses those names.
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
      if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
      }
    }
    set spef $signoff/parasitics/$corner.spef
    sta::set_path_divider |
    read_spef $spef
    sta::set_path_divider /

    # Read the mode's constraints from the project's root
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) [expr {$corner eq "FF" ? "fast" : ($corner eq "SS" ? "slow" : "typical")}]
    set ::clock_tree_built 1
    set here [pwd]
    cd $project
    source constraints/sabah_lsu_$mode.sdc
    cd $here
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # Read the parasitics again
    # The port budgets asked for clock arrivals while the SDC was read, and a
    # later set_load is timed wrongly until the SPEF is read once more.
    sta::set_path_divider |
    read_spef $spef
    sta::set_path_divider /
    report_worst_slack -min
    report_worst_slack -max
    write_slacks [file join $folder signoff_${corner}_$mode.tsv] ""

    # Compare each macro clock pin with the flops that launch into it
    # The register file has a write and a read clock, and its inputs belong
    # to the clock whose first letter they share.
    set file [file join $folder clocks_${corner}_$mode.txt]
    set out [open $file w]
    emit $out [format "%-46s %8s %8s %8s %8s %6s" "clock pin" arrival "launch" earliest latest flops]
    foreach inst [get_cells -hierarchical *] {
      set view [$inst liberty_cell]
      if {$view eq "NULL" || ![string match fake* [get_name $view]]} {
        continue
      }
      set clocks {}
      set inputs {}
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        if {[sta::is_clock $pin]} {
          lappend clocks $pin
        } else {
          lappend inputs $pin
        }
      }
      foreach clock $clocks {
        set name [get_property $clock lib_pin_name]
        set related $inputs
        if {[llength $clocks] > 1} {
          set related [lmap pin $inputs {
            if {[string index [get_property $pin lib_pin_name] 0] ne [string index $name 0]} continue
            set pin
          }]
        }
        set arrivals {}
        foreach start [get_fanin -to $related -startpoints_only -flat] {
          if {![$start is_top_level_port] && [sta::is_clock $start]} {
            lappend arrivals [late_arrival $start]
          }
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        emit $out [format "%-46s %8.1f %8.1f %8.1f %8.1f %6d" [get_full_name $clock] [late_arrival $clock] $mean \
          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
      }
    }
    close $out
  }

  compare {
    # Pair the flow's slack with sign-off's worse mode, by pin name
    set parasitics [setting HOLD_PARASITICS global_routing]
    set flow [read_slacks [file join $folder flow_5_1_grt_$parasitics.tsv]]
    set func [read_slacks [file join $folder signoff_FF_func.tsv]]
    set shift [read_slacks [file join $folder signoff_FF_shift.tsv]]
    set rows {}
    dict for {pin entry} $func {
      lassign $entry slack start
      if {[dict exists $shift $pin]} {
        set slack [expr {min($slack, [lindex [dict get $shift $pin] 0])}]
      }
      if {![dict exists $flow $pin]} {
        error "$pin has a hold check at sign-off and none in the flow"
      }
      set leaf [lindex [split $pin /] end]
      if {[string first / $pin] < 0} {
        set class "output port"
      } elseif {[regexp {^(wd|addr|we|ce|wdata|waddr|raddr|wen|ren|wmask)_in} $leaf]} {
        set class "macro input"
      } elseif {$leaf eq "SI"} {
        set class "scan input (SI)"
      } elseif {$leaf eq "D"} {
        set class "functional D"
      } elseif {$leaf in {ENA SE}} {
        set class "clock gate enable"
      } else {
        set class "other"
      }
      set flow_slack [lindex [dict get $flow $pin] 0]
      set port [expr {[string first / $start] < 0}]
      lappend rows [list $flow_slack $slack $class $port $pin]
    }
    set rows [lsort -real -index 0 $rows]
    puts "Hold: [llength $rows] endpoints paired"

    # Tabulate sign-off less flow on the worst endpoints of the flow
    set file [file join $folder compare_$parasitics.txt]
    set out [open $file w]
    set count [setting HOLD_WORST 2000]
    set worst [lrange $rows 0 [expr {$count - 1}]]
    emit $out [format "%-20s %7s %8s %8s %8s" "worst $count" endpoints mean "5th pct" minimum]
    foreach {label test} {
      "every endpoint" {1}
      "scan input (SI)" {$class eq "scan input (SI)"}
      "macro input" {$class eq "macro input"}
      "functional D" {$class eq "functional D"}
      "from a port" {$port}
      "from a flop" {!$port}
    } {
      set differences {}
      foreach row $worst {
        lassign $row flow_slack slack class port
        if $test {
          lappend differences [expr {$slack - $flow_slack}]
        }
      }
      emit $out [format "%-20s %s" $label [summary $differences]]
    }

    # Model a repair to each margin
    # Repair lifts the flow's slack to the margin and keeps each endpoint's
    # difference to sign-off, so a miss remains where margin plus difference
    # stays below zero. The buffer count is a rough one, at 10 ps for each
    # BUFx2 at FF.
    emit $out [format "\n%8s %9s %9s %11s %11s" margin lifted buffers "misses" "from ports"]
    foreach margin {0 4 6 8 10 12 14 16 18 20} {
      set lifted 0
      set added 0
      set misses 0
      set ported 0
      foreach row $rows {
        lassign $row flow_slack slack class port
        if {$flow_slack < $margin} {
          incr lifted
          incr added [expr {int(ceil(($margin - $flow_slack) / 10.0))}]
        }
        if {max($flow_slack, $margin) + $slack - $flow_slack < 0} {
          incr misses
          incr ported $port
        }
      }
      emit $out [format "%8d %9d %9d %11d %11d" $margin $lifted $added $misses $ported]
    }
    close $out
  }

  default {
    error "HOLD_STEP must be buffers, flow, signoff or compare, not $step"
  }
}

# Shared steps of the view sessions

proc views_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc views_readable {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# Ask the flow for a list variable as its stages see it
proc views_flow_list {config name} {
  set output [exec make -s -f [file join [views_setting FLOW_HOME] Makefile] DESIGN_CONFIG=$config print-$name 2>@1]
  if {![regexp -line "^$name: *(.*\\S)\\s*$" $output -> value]} {
    error "the flow does not set $name"
  }
  return $value
}

# Name instances and nets as the parasitics do
# Sign-off extracts from a copy of the database whose instance and net names
# lose the escape before a slash, so the names are changed the same way when
# the SPEF has none.
proc views_match_names {spef} {
  views_readable $spef
  if {![catch {exec grep -m 1 -c {\\/} $spef}]} {
    return 0
  }
  set renamed 0
  foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  return $renamed
}

# Read one corner's Liberty, the database and that corner's parasitics
proc views_load {corner config odb spef} {
  set variable [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]
  set libraries [views_flow_list $config $variable]
  foreach library $libraries {
    read_liberty [views_readable $library]
  }
  read_db [views_readable $odb]
  set renamed [views_match_names $spef]
  puts "views: $corner, [llength $libraries] Liberty files from $variable, $renamed names unescaped"
  return $libraries
}

proc views_read_spef {spef} {
  sta::set_path_divider [lindex [exec grep -m 1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# Read the mode's SDC as sign-off does
# The SPEF goes in before the SDC, so that the port budgets find their
# reference registers on the routed tree, and again after it.
proc views_constrain {sdc spef} {
  views_read_spef $spef
  set ::clock_tree_built 1
  uplevel #0 [list source [views_readable $sdc]]
  set_propagated_clock [all_clocks]
  views_read_spef $spef

  views_require_parasitics $spef
  puts "views: [file tail $sdc] read"
}

# Require parasitics on every net with a load
# Unread inputs, unused SRAM outputs and the tree's dummy loads drive no
# load and have no parasitics.
proc views_require_parasitics {spef} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set block [ord::get_db_block]
  set bare {}
  set idle 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    set net "NULL"
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } elseif {[regexp {^(.*)/([^/]+)$} $name -> instance terminal]} {
      set inst [$block findInst $instance]
      if {$inst ne "NULL" && [set iterm [$inst findITerm $terminal]] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr idle
    } else {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    error "[llength $bare] loaded nets have no parasitics in $spef, such as [lrange $bare 0 2]"
  }
  puts "views: every loaded net annotated from [file tail $spef] ($idle unloaded drivers without parasitics)"
}

# Read the checked ports, one "name direction clock" a line
proc views_ports {path} {
  set ports {}
  set channel [open [views_readable $path]]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3 || [lindex $line 1] ni {input output}} {
      close $channel
      error "$path: cannot read '$line'"
    }
    lappend ports $line
  }
  close $channel
  return $ports
}

# Time the checked ports from the clock edge at the block's pins
# Inputs arrive at the edge and outputs are due at the next one, as
# write_timing_model sees them, and outputs carry the SDC's load.
proc views_port_constraints {ports load} {
  foreach port $ports {
    lassign $port name direction clock
    set object [get_ports $name]
    if {$object eq ""} {
      error "no port $name"
    }
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $object
    } else {
      set_output_delay 0 -clock $clock $object
      set_load $load $object
    }
  }
}

# Find the worst path end captured by one clock
proc views_worst {ends clock} {
  set worst ""
  foreach end $ends {
    if {[get_name [get_property $end endpoint_clock]] ne $clock} {
      continue
    }
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Write setup, hold and clock to output of the checked ports
# Setup is the period less the slack and hold the negated slack, which is
# what a Liberty check arc holds. Clock to output is the arrival at the port.
proc views_measure {ports channel label {report ""}} {
  foreach port $ports {
    lassign $port name direction clock
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        foreach {side kind} {max setup min hold} {
          set ends [find_timing_paths -path_delay $side -${edge}_from [get_ports $name] -group_path_count 100 -endpoint_path_count 1]
          set end [views_worst $ends $clock]
          if {$end eq ""} {
            error "no $kind path from $name ($edge) to a register on $clock"
          }
          set slack [get_property $end slack]
          set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
          puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%s" $label $kind $name $edge $clock $value [get_full_name [get_property $end endpoint]]]
          if {$report ne ""} {
            report_checks -path_delay $side -${edge}_from [get_ports $name] -format full_clock_expanded -digits 2 >> $report
          }
        }
      } else {
        set ends [find_timing_paths -path_delay max -${edge}_to [get_ports $name] -group_path_count 100 -endpoint_path_count 1]
        set end [views_worst $ends $clock]
        if {$end eq ""} {
          error "no path to $name ($edge) from a register on $clock"
        }
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%s" $label output $name $edge $clock $arrival [get_full_name [get_property $end startpoint]]]
        if {$report ne ""} {
          report_checks -path_delay max -${edge}_to [get_ports $name] -format full_clock_expanded -digits 2 >> $report
        }
      }
    }
  }
}


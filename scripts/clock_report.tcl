# Clock insertion delay and skew at SS

source [file join [file dirname [info script]] report_lib.tcl]
set ::report_width 22

# Trace a clock pin back to the nearest clock gate or the port
# Buffers and inverters are passed and counted. Anything else ends the trace
# at that cell. Each driver on the way is kept for the parasitics check.
proc report_branch {iterm} {
  set levels 0
  for {set hop 0} {$hop < 100} {incr hop} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "unconnected" $levels]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::report_drivers [$bterm getName] 1
        return [list "ungated, from port [$bterm getName]" $levels]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "undriven net [$net getName]" $levels]
    }
    set inst [$driver getInst]
    dict set ::report_drivers [string map {\\ ""} "[$inst getName]/[[$driver getMTerm] getName]"] 1
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [list [$inst getName] $levels]
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return [list "stopped at $master_name [$inst getName]" $levels]
    }
    incr levels
    set iterm [lindex $inputs 0]
  }
  return [list "loop" $levels]
}

proc report_ps {value} {
  return [format "%.1f" $value]
}

proc report_run {} {
  set root [report_setting REPORT_ROOT [file normalize [file join [file dirname [info script]] ..]]]
  set results [report_setting RESULTS_DIR [file join $root build/flow/results/asap7/sabah_lsu/base]]
  set database [report_setting REPORT_ODB [file join $results 6_final.odb]]
  set spef [report_setting REPORT_SPEF ""]
  set output [report_setting REPORT_OUT ""]
  set config [report_setting FLOW_CONFIG [file join $root flow/config.mk]]
  set sdc [report_setting REPORT_SDC [file join $root constraints/sabah_lsu_func.sdc]]
  set insertion_max [report_setting CLOCK_INSERTION_MAX_PS 350.0]
  set skew_max [report_setting CLOCK_SKEW_MAX_PS 80.0]
  set shown [report_setting CLOCK_REPORT_SINKS 5]
  set clocks {clk hclk}

  # Open the report file
  if {$output ne ""} {
    file mkdir [file dirname $output]
    set ::report_channel [open $output w]
  }
  report_line "clock_report: $database"
  report_readable [concat $database $sdc $config $spef]

  # Read the SS Liberty that the flow repairs setup with
  set libraries [report_flow_list $config SLOW_LIB_FILES]
  foreach flavour {RVT LVT SLVT} {
    if {[lsearch -glob $libraries "*_${flavour}_SS_*"] < 0} {
      error "SLOW_LIB_FILES holds no $flavour SS library"
    }
  }
  foreach library $libraries {
    if {![file readable $library]} {
      error "cannot read $library"
    }
    read_liberty $library
  }
  read_db $database
  set block [ord::get_db_block]

  # Check that every master has a timing view
  set missing {}
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      dict set masters [$master getName] 1
    }
  }
  foreach master_name [dict keys $masters] {
    if {[get_lib_cells -quiet */$master_name] eq ""} {
      lappend missing $master_name
    }
  }
  if {[llength $missing] > 0} {
    error "no Liberty cell for $missing"
  }

  # Set the wire parasitics as the flow estimates them
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
  }
  source [file join $root flow/place_rc.tcl]

  # Read the constraints with the tree built
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Annotate the parasitics
  set parasitics [report_parasitics $block $spef]
  report_line "      parasitics: $parasitics"
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
      dict set unannotated [string map {\\ ""} $driver] 1
    }
  }
  report_line "      corner: [llength $libraries] SS Liberty files (RVT, LVT, SLVT, macros), [file tail $sdc], clocks propagated"
  report_line "      latency: late arrival of a sink's active clock edge at its clock pin, from the clock port, with the SDC's derates"
  report_line "      skew: largest minus smallest latency over all sinks of one clock, gated and free together"
  report_line "      sinks: clock pins of every register and SRAM macro that the clock reaches, clock gates excluded"

  # Measure each clock
  foreach name $clocks {
    set clock [sta::find_clock $name]
    if {$clock eq "NULL" || $clock eq ""} {
      report_item 0 ${name}_insertion "the SDC defines no clock $name"
      continue
    }
    set pins [all_registers -clock_pins -clock [get_clocks $name]]
    set ::report_drivers {}
    set sinks {}
    set unclocked {}
    set macros {}
    foreach pin $pins {
      set latency [report_sink_latency $pin $clock]
      set early [report_sink_latency $pin $clock min]
      if {$latency eq "" || $early eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [report_branch $iterm] gate levels
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lappend macros [list [$iterm getInst] $latency $gate]
      }
      lappend sinks [list [get_full_name $pin] $latency $gate $levels $early]
    }
    set count [llength $sinks]
    if {$count == 0} {
      report_item 0 ${name}_insertion "no sink of $name has an arrival"
      continue
    }

    # Require a built and annotated tree
    # Before the tree every sink hangs straight on the port or a gate output.
    set buffered 0
    set gates {}
    foreach sink $sinks {
      if {[lindex $sink 3] > 0} {
        incr buffered
      }
      set gate [$block findInst [lindex $sink 2]]
      if {$gate ne "NULL"} {
        dict set gates $gate 1
      }
    }
    foreach gate [dict keys $gates] {
      report_branch [$gate findITerm CLK]
    }
    set bare {}
    foreach driver [dict keys $::report_drivers] {
      if {[dict exists $unannotated $driver]} {
        lappend bare $driver
      }
    }
    set figure [format "%d sinks (%d registers, %d macros), %d behind clock buffers, %d without an arrival, %d of %d clock nets without parasitics" \
      $count [expr {$count - [llength $macros]}] [llength $macros] $buffered [llength $unclocked] \
      [llength $bare] [dict size $::report_drivers]]
    if {[llength $unclocked] + [llength $bare] > 0} {
      append figure " [lrange [concat $unclocked $bare] 0 4]"
    }
    report_item [expr {$buffered > 0 && [llength $unclocked] == 0 && [llength $bare] == 0}] ${name}_tree $figure

    # Judge insertion delay and skew
    set sinks [lsort -real -index 1 $sinks]
    set earliest [lindex $sinks 0 1]
    set latest [lindex $sinks end 1]
    set total 0.0
    foreach sink $sinks {
      set total [expr {$total + [lindex $sink 1]}]
    }
    set mean [expr {$total / $count}]
    set skew [expr {$latest - $earliest}]
    set early_min [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 4}]]
    report_line [format "      %s latency: min %s ps, mean %s ps, max %s ps" \
      $name [report_ps $earliest] [report_ps $mean] [report_ps $latest]]
    report_line [format "      %s with early arrivals: earliest %s ps, latest late minus earliest early %s ps (not judged)" \
      $name [report_ps $early_min] [report_ps [expr {$latest - $early_min}]]]
    foreach macro $macros {
      lassign $macro inst latency gate
      report_line [format "      %s macro %s (%s): %s ps" $name [$inst getName] [[$inst getMaster] getName] [report_ps $latency]]
    }
    report_item [expr {$latest <= $insertion_max}] ${name}_insertion \
      [format "%s ps at %s (at most %s ps)" [report_ps $latest] [lindex $sinks end 0] $insertion_max]
    report_item [expr {$skew <= $skew_max}] ${name}_skew \
      [format "%s ps over all %d sinks (at most %s ps)" [report_ps $skew] $count $skew_max]

    # List the latest and earliest sinks
    report_line "      latest sinks of $name:"
    foreach sink [lrange [lreverse $sinks] 0 [expr {$shown - 1}]] {
      lassign $sink pin latency gate
      report_line [format "        %8s ps  %s  (%s)" [report_ps $latency] $pin $gate]
    }
    report_line "      earliest sinks of $name:"
    foreach sink [lrange $sinks 0 [expr {$shown - 1}]] {
      lassign $sink pin latency gate
      report_line [format "        %8s ps  %s  (%s)" [report_ps $latency] $pin $gate]
    }

    # Sum up each clock gate's branch
    # Sinks with no gate between them and the port form the free branch.
    set branches {}
    foreach sink $sinks {
      dict lappend branches [lindex $sink 2] [lindex $sink 1]
    }
    report_line "      branches of $name (gate, sinks, gate clock pin, min, max, skew within the branch, in ps):"
    foreach gate [lsort [dict keys $branches]] {
      set values [dict get $branches $gate]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set gate_latency "-"
      set gate_pin [get_pins -quiet "$gate/CLK"]
      if {$gate_pin ne ""} {
        set arrival [get_property $gate_pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          set gate_latency [report_ps [expr {$arrival - [sta::time_sta_ui [$clock time rise]]}]]
        }
      }
      report_line [format "        %-48s %6d %8s %8s %8s %8s" \
        $gate [llength $values] $gate_latency [report_ps $low] [report_ps $high] [report_ps [expr {$high - $low}]]]
    }
  }
}

report_finish clock_report

# Clock insertion delay and skew at SS and FF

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

# Read a pin's arrivals at one corner
# The pin properties give the worst arrival over every corner of the
# session, so each corner is read from report_arrival instead. Returns
# rise_min, rise_max, fall_min and fall_max, empty where no clock edge
# arrives.
proc report_corner_arrival {pin corner} {
  sta::redirect_string_begin
  set failed [catch {report_arrival -scene $corner -digits 6 $pin} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "report_arrival on [get_full_name $pin]: $message"
  }
  set arrivals {rise_min "" rise_max "" fall_min "" fall_max ""}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\(\S+ [\^v]\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> rise_min rise_max fall_min fall_max]} {
      error "cannot read the arrival at [get_full_name $pin]: $line"
    }
    foreach key {rise_min rise_max fall_min fall_max} {
      set value [set $key]
      if {$value eq "---"} {
        continue
      }
      if {![string is double -strict $value]} {
        error "cannot read the arrival at [get_full_name $pin]: $line"
      }
      set old [dict get $arrivals $key]
      if {$old eq "" || ([string match *max $key] ? $value > $old : $value < $old)} {
        dict set arrivals $key $value
      }
    }
  }
  return $arrivals
}

# Read a sink's late and early clock latency at its launching edge
# Either is empty where no edge of the clock reaches the sink.
proc report_corner_latency {pin clock corner} {
  set edge [report_active_edge $pin]
  if {$edge eq ""} {
    set edge rise
  }
  set arrivals [report_corner_arrival $pin $corner]
  set latencies {}
  foreach bound {max min} {
    set arrival [dict get $arrivals ${edge}_$bound]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      lappend latencies ""
    } else {
      lappend latencies [expr {$arrival - [sta::time_sta_ui [$clock time $edge]]}]
    }
  }
  return $latencies
}

# Read the late rise arrival at a cell's pin at one corner
proc report_pin_arrival {name corner} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "no pin $name"
  }
  set arrival [dict get [report_corner_arrival $pin $corner] rise_max]
  if {$arrival eq ""} {
    error "no clock arrives at $name at [string toupper $corner]"
  }
  return $arrival
}

proc report_range {values} {
  return [format "%5.1f-%5.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Name a master's threshold flavour by its suffix
proc report_flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> suffix]} {
    return [dict get {SL SLVT L LVT R RVT} $suffix]
  }
  return other
}

# Print each level of the clk tree at SS and FF, and judge them
# The levels are found by the names that flow/cts_tree.tcl gives its cells.
proc report_tree_levels {block} {
  set levels {root clktree_root center clktree_center_* quadrant clktree_quadrant_* tap clktree_tap_* \
    gate *_clone_* group clktree_group_* leaf clktree_leaf_* macro clktree_macro_*}
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {level pattern} $levels {
      if {[string match $pattern $name]} {
        if {$level ne "gate" || [string match ICG* [[$inst getMaster] getName]]} {
          dict lappend members $level $inst
        }
        break
      }
    }
  }
  report_line "      clk tree levels (cells, masters, flavours, then cell delay and output arrival in ps at SS and at FF):"
  set empty {}
  set mixed {}
  foreach {level pattern} $levels {
    if {![dict exists $members $level]} {
      lappend empty $level
      report_line [format "        %-9s %4d" $level 0]
      continue
    }
    set masters {}
    set flavours {}
    set delays {ss {} ff {}}
    set outputs {ss {} ff {}}
    foreach inst [dict get $members $level] {
      set master_name [[$inst getMaster] getName]
      dict incr masters [regsub {_ASAP7_75t_[A-Z]+$} $master_name ""]
      dict set flavours [report_flavour $master_name] 1
      set gate [string match ICG* $master_name]
      set name [$inst getName]
      foreach corner {ss ff} {
        set input [report_pin_arrival "$name/[expr {$gate ? "CLK" : "A"}]" $corner]
        set output [report_pin_arrival "$name/[expr {$gate ? "GCLK" : "Y"}]" $corner]
        dict lappend delays $corner [expr {$output - $input}]
        dict lappend outputs $corner $output
      }
    }
    if {[dict size $flavours] > 1} {
      lappend mixed "$level [join [lsort [dict keys $flavours]] {, }]"
    }
    report_line [format "        %-9s %4d  %-16s %-10s SS cell %s out %s  FF cell %s out %s" \
      $level [llength [dict get $members $level]] \
      [join [lmap {master count} $masters {string cat $master " x" $count}] ", "] \
      [join [lsort [dict keys $flavours]] ,] \
      [report_range [dict get $delays ss]] [report_range [dict get $outputs ss]] \
      [report_range [dict get $delays ff]] [report_range [dict get $outputs ff]]]
  }
  set counts [lmap {level cells} $members {llength $cells}]
  if {[llength $empty] > 0} {
    report_item 0 clk_levels "no cell at level [join $empty {, }]"
  } else {
    report_item 1 clk_levels [format "%d levels of %d to %d cells" [llength $counts] \
      [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
  }
  if {[llength $mixed] > 0} {
    report_item 0 clk_level_flavour "more than one flavour at [join $mixed {; }]"
  } else {
    report_item 1 clk_level_flavour "one flavour at each of [dict size $members] levels"
  }
}

# Print each tap's loads and delay, and judge the spread at SS
# A tap's delay runs from its input to the latest of its loads, so that it
# holds both the cell and the wire of its region.
proc report_taps {block spread_max} {
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match clktree_tap_* [$inst getName]]} {
      lappend taps [$inst getName]
    }
  }
  set taps [lsort -dictionary $taps]
  report_line "      clk taps (loads by level below, then delay from the tap input to its latest load in ps at SS and at FF):"
  set delays {}
  set bare {}
  foreach name $taps {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    set kinds {}
    set loads {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set load_name [$load getName]
        if {[string match ICG* [[$load getMaster] getName]]} {
          dict incr kinds gate
        } elseif {[string match clktree_group_* $load_name]} {
          dict incr kinds group
        } elseif {[string match clktree_macro_* $load_name]} {
          dict incr kinds macro
        } else {
          dict incr kinds other
        }
        lappend loads "$load_name/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $loads] == 0} {
      lappend bare $name
      report_line [format "        %-16s no loads" $name]
      continue
    }
    set figures {}
    foreach corner {ss ff} {
      set input [report_pin_arrival "$name/A" $corner]
      set latest [tcl::mathfunc::max {*}[lmap load $loads {report_pin_arrival $load $corner}]]
      dict set figures $corner [expr {$latest - $input}]
    }
    lappend delays [list $name [dict get $figures ss]]
    set counts {}
    foreach kind {gate group macro other} {
      if {[dict exists $kinds $kind]} {
        lappend counts "$kind [dict get $kinds $kind]"
      }
    }
    report_line [format "        %-16s %3d loads %-30s SS %5.1f ps  FF %5.1f ps" $name [llength $loads] \
      "([join $counts {, }])" [dict get $figures ss] [dict get $figures ff]]
  }
  if {[llength $taps] != 16 || [llength $bare] > 0} {
    report_item 0 clk_tap_spread "[llength $taps] taps, [llength $bare] without loads [lrange $bare 0 4] (16 with loads expected)"
    return
  }
  set delays [lsort -real -index 1 $delays]
  set spread [expr {[lindex $delays end 1] - [lindex $delays 0 1]}]
  report_item [expr {$spread <= $spread_max}] clk_tap_spread \
    [format "%s ps at SS over 16 taps, %s ps at %s to %s ps at %s (at most %s ps)" [report_ps $spread] \
      [report_ps [lindex $delays 0 1]] [lindex $delays 0 0] [report_ps [lindex $delays end 1]] [lindex $delays end 0] $spread_max]
}

# Read the routed segments of a wire
# Returns one list of layer, width, length, ruled for each segment, in dbu,
# and the number of patches (rectangles) on each layer. A segment routed
# with the rule names the rule and not a width, so it takes the rule's width
# as it stands now. A change to the rule after routing therefore shows only
# against segments that the router wrote without the rule, at the layer's
# own width (tapered pin access).
proc report_wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set patches {}
  set layer ""
  set width 0
  set ruled 0
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set ruled 0
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
      set ruled 1
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$previous ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        lappend segments [list [$layer getName] $width $length $ruled]
      }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set ruled 0
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      dict incr patches [$layer getName]
    } elseif {$opcode ni [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM]} {
      error "unknown wire opcode $opcode in [[$wire getNet] getName]"
    }
  }
  return [list $segments $patches]
}

# Print the trunk nets' routed wires against the clock_trunk rule, and judge
proc report_trunk {block} {
  set dbu [$block getDbUnitsPerMicron]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    report_item 0 clk_trunk_width "the database holds no clock_trunk rule"
    return
  }

  # Print the rule by layer
  set widths {}
  set rows {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    dict set widths [$layer getName] [$layer_rule getWidth]
    lappend rows [format "%s %.3f/%.3f" [$layer getName] \
      [expr {[$layer_rule getWidth] / double($dbu)}] [expr {[$layer_rule getSpacing] / double($dbu)}]]
  }
  report_line "      clock_trunk rule, width/spacing in um: [join $rows {, }]"

  # Read each trunk net's wire
  set nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_trunk"} {
      lappend nets [$net getName]
    }
  }
  set nets [lsort $nets]
  set unrouted {}
  set differ {}
  set count 0
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      lappend unrouted $name
      report_line "      trunk $name: no wire"
      continue
    }
    lassign [report_wire_segments $wire] segments patches
    set lengths {}
    set counts {}
    set ruled_counts {}
    set found {}
    foreach segment $segments {
      lassign $segment layer width length ruled
      dict incr lengths $layer $length
      dict incr counts $layer
      dict incr ruled_counts $layer $ruled
      dict set found $layer [format %.3f [expr {$width / double($dbu)}]] 1
      incr count
      if {[dict exists $widths $layer] && $width != [dict get $widths $layer]} {
        dict incr differ "$layer [format %.3f [expr {$width / double($dbu)}]]"
      }
    }
    set parts {}
    foreach layer [lsort [dict keys $lengths]] {
      set part [format "%s %.1f um at %s um, %d of %d segments with the rule" $layer \
        [expr {[dict get $lengths $layer] / double($dbu)}] [join [lsort -real [dict keys [dict get $found $layer]]] /] \
        [dict get $ruled_counts $layer] [dict get $counts $layer]]
      if {[dict exists $patches $layer]} {
        append part ", [dict get $patches $layer] patches"
      }
      lappend parts $part
    }
    report_line "      trunk $name: [join $parts {; }]"
  }

  # Judge the widths
  if {[llength $nets] == 0} {
    report_item 0 clk_trunk_width "no net carries the clock_trunk rule"
  } elseif {[llength $unrouted] > 0} {
    report_item 0 clk_trunk_width "[llength $unrouted] of [llength $nets] trunk nets without a wire [lrange $unrouted 0 4]"
  } elseif {[dict size $differ] > 0} {
    set parts {}
    dict for {key number} $differ {
      lassign $key layer width
      lappend parts [format "%d on %s at %s um against %.3f um" $number $layer $width \
        [expr {[dict get $widths $layer] / double($dbu)}]]
    }
    report_item 0 clk_trunk_width "[::tcl::mathop::+ {*}[dict values $differ]] of $count segments off the rule's width: [join $parts {, }]"
  } else {
    report_item 1 clk_trunk_width "$count segments of [llength $nets] trunk nets, each at the rule's width of its layer"
  }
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
  set spread_max [report_setting CLOCK_TAP_SPREAD_MAX_PS 10.0]
  set shown [report_setting CLOCK_REPORT_SINKS 5]
  set clocks {clk hclk}

  # Open the report file
  if {$output ne ""} {
    file mkdir [file dirname $output]
    set ::report_channel [open $output w]
  }
  report_line "clock_report: $database"
  report_readable [concat $database $sdc $config $spef]

  # Read the SS and FF Liberty that the flow repairs with
  # Each corner keeps its own libraries, so that a cell missing at one
  # corner is not timed with the other corner's view.
  define_corners ss ff
  set corner_libraries {}
  set file_counts {}
  foreach {corner variable} {ss SLOW_LIB_FILES ff FAST_LIB_FILES} {
    set label [string toupper $corner]
    set libraries [report_flow_list $config $variable]
    foreach flavour {RVT LVT SLVT} {
      if {[lsearch -glob $libraries "*_${flavour}_${label}_*"] < 0} {
        error "$variable holds no $flavour $label library"
      }
    }
    set before [get_libs -quiet *]
    foreach library $libraries {
      if {![file readable $library]} {
        error "cannot read $library"
      }
      read_liberty -corner $corner $library
    }
    set added {}
    foreach library [get_libs -quiet *] {
      if {$library ni $before} {
        lappend added $library
      }
    }
    dict set corner_libraries $corner $added
    dict set file_counts $corner [llength $libraries]
  }
  read_db $database
  set block [ord::get_db_block]

  # Check that every master has a timing view at both corners
  set missing {}
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      dict set masters [$master getName] 1
    }
  }
  foreach master_name [dict keys $masters] {
    dict for {corner libraries} $corner_libraries {
      set found 0
      foreach library $libraries {
        if {[$library find_liberty_cell $master_name] ne "NULL"} {
          set found 1
          break
        }
      }
      if {!$found} {
        lappend missing "$master_name at [string toupper $corner]"
      }
    }
  }
  if {[llength $missing] > 0} {
    error "no Liberty cell for [join $missing {, }]"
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
  set parasitics [report_parasitics $block $spef {ss ff}]
  report_line "      parasitics: $parasitics"
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
      dict set unannotated [string map {\\ ""} $driver] 1
    }
  }
  report_line "      corners: [dict get $file_counts ss] SS and [dict get $file_counts ff] FF Liberty files (RVT, LVT, SLVT, macros), one set of parasitics, [file tail $sdc], clocks propagated"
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
    set fast {}
    set fast_unclocked {}
    foreach pin $pins {
      lassign [report_corner_latency $pin $clock ss] latency early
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
      set fast_latency [lindex [report_corner_latency $pin $clock ff] 0]
      if {$fast_latency eq ""} {
        lappend fast_unclocked [get_full_name $pin]
      } else {
        lappend fast [list [get_full_name $pin] $fast_latency]
      }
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

    # Judge the same sinks at FF
    if {[llength $fast_unclocked] > 0} {
      set figure "[llength $fast_unclocked] sinks without an arrival at FF [lrange $fast_unclocked 0 4]"
      report_item 0 ${name}_insertion_ff $figure
      report_item 0 ${name}_skew_ff $figure
    } else {
      set fast [lsort -real -index 1 $fast]
      set fast_total 0.0
      foreach sink $fast {
        set fast_total [expr {$fast_total + [lindex $sink 1]}]
      }
      set fast_skew [expr {[lindex $fast end 1] - [lindex $fast 0 1]}]
      report_line [format "      %s at FF: latency min %s ps at %s, mean %s ps, max %s ps" $name \
        [report_ps [lindex $fast 0 1]] [lindex $fast 0 0] [report_ps [expr {$fast_total / [llength $fast]}]] \
        [report_ps [lindex $fast end 1]]]
      report_item [expr {[lindex $fast end 1] <= $insertion_max}] ${name}_insertion_ff \
        [format "%s ps at %s (at most %s ps)" [report_ps [lindex $fast end 1]] [lindex $fast end 0] $insertion_max]
      report_item [expr {$fast_skew <= $skew_max}] ${name}_skew_ff \
        [format "%s ps over all %d sinks (at most %s ps)" [report_ps $fast_skew] [llength $fast] $skew_max]
    }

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
        set arrival [dict get [report_corner_arrival $gate_pin ss] rise_max]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          set gate_latency [report_ps [expr {$arrival - [sta::time_sta_ui [$clock time rise]]}]]
        }
      }
      report_line [format "        %-48s %6d %8s %8s %8s %8s" \
        $gate [llength $values] $gate_latency [report_ps $low] [report_ps $high] [report_ps [expr {$high - $low}]]]
    }
  }

  # Break the clk tree down by level and tap, and check its trunk
  report_tree_levels $block
  report_taps $block $spread_max
  report_trunk $block
}

report_finish clock_report

# Standard-cell leakage by threshold flavour, cell class and unit
#
# One session judges one corner (LEAKAGE_CORNER, SS or TT) with the flow's
# Liberty of that corner for every flavour. At SS it also counts the cells
# that could change flavour by their worst setup slack, unit by unit.

source [file join [file dirname [info script]] report_lib.tcl]
set ::report_width 22

proc leak_get {table key default} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : $default}]
}

proc leak_uw {watts} {
  return [format %.2f [expr {$watts * 1e6}]]
}

# Sort a cell into its class
# Registers and clock gates go by master, hold buffers by the name that
# repair gives them, and the clock tree is every other cell that
# report_clock_cells finds in a clock network. Fill, decap and tap cells are counted apart.
proc leak_class {inst master kind clocked} {
  set name [$master getName]
  if {$kind eq "macro"} {
    return [expr {[string match fakeregfile* $name] ? "register file" : "SRAMs"}]
  }
  if {$kind in {fill decap tap}} {
    return "fill, decap, tap"
  }
  if {[string match ICG* $name]} {
    return "clock gates"
  }
  if {[report_is_register $name]} {
    return flops
  }
  if {[dict exists $clocked [$inst getName]]} {
    return "clock tree"
  }
  if {[report_is_hold_buffer [$inst getName] $name]} {
    return "hold buffers"
  }
  return logic
}

# Name a cell's unit by its first level of hierarchy
proc leak_unit {name} {
  set name [string map {\\ ""} $name]
  set slash [string first / $name]
  return [expr {$slash < 0 ? "top" : [string range $name 0 [expr {$slash - 1}]]}]
}

proc leak_bin {slack edges} {
  if {$slack eq ""} {
    return unconstrained
  }
  set low ""
  foreach edge $edges {
    if {$slack < $edge} {
      return [expr {$low eq "" ? "< $edge" : "$low to $edge"}]
    }
    set low $edge
  }
  return ">= $low"
}

proc report_run {} {
  set root [report_setting REPORT_ROOT [file normalize [file join [file dirname [info script]] ..]]]
  set database [report_setting REPORT_ODB [file join $root build/flow/results/asap7/sabah_lsu/base_eco/6_final.odb]]
  set spef [report_setting REPORT_SPEF ""]
  set output [report_setting REPORT_OUT ""]
  set config [report_setting FLOW_CONFIG [file join $root flow/config.mk]]
  set sdc [report_setting REPORT_SDC [file rootname $database].sdc]
  set corner [report_setting LEAKAGE_CORNER SS]
  set maximum [report_setting LEAKAGE_MAX_UW ""]
  set edges {0 10 25 50 100 200 400}

  # Open the report and check the inputs
  if {$output ne ""} {
    file mkdir [file dirname $output]
    set ::report_channel [open $output w]
  }
  report_line "leakage_report: $database"
  set list [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
  report_readable [concat $database $sdc $config $spef]

  # Read every flavour's Liberty at the corner, and the macros' views
  set libraries [report_flow_list $config $list]
  if {![catch {report_flow_list $config ADDITIONAL_LIBS} macro_views]} {
    lappend libraries {*}$macro_views
  }
  set found {}
  foreach flavour {RVT LVT SLVT} {
    set files [lsearch -all -inline -glob $libraries "*_${flavour}_${corner}_*"]
    lappend found "$flavour [llength $files]"
    if {[llength $files] == 0} {
      report_item 0 libraries "$list holds no $flavour $corner library"
      return
    }
  }
  foreach library $libraries {
    if {![file readable $library]} {
      error "cannot read $library"
    }
    read_liberty $library
  }
  report_item 1 libraries "$corner Liberty files by flavour: [join $found {, }], [llength $libraries] with the macros"
  read_db $database
  set block [ord::get_db_block]

  # Check that every cell has a view at this corner
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[report_kind $master] ni {fill decap tap} && [get_lib_cells -quiet */[$master getName]] eq ""} {
      dict set missing [$master getName] 1
    }
  }
  report_item [expr {[dict size $missing] == 0}] views \
    [format "%d masters without a %s Liberty cell %s" [dict size $missing] $corner [lrange [dict keys $missing] 0 4]]
  if {[dict size $missing] > 0} {
    return
  }

  # Annotate the parasitics for the slack at SS
  set timed [expr {$corner eq "SS"}]
  if {$timed} {
    set ::env(PLATFORM_DIR) [report_setting PLATFORM_DIR [file join $::env(FLOW_HOME) platforms asap7]]
    source [file join $root flow/place_rc.tcl]
    report_line "      parasitics: [report_parasitics $block $spef]"
  }

  # Read the layout's own constraints
  # The flow writes them beside the database, with the tree's constraints
  # on scan_en and the port budgets resolved.
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  report_line "      corner: $corner, [file tail $sdc], clocks propagated; leakage: each cell's Liberty mean over its states (report_liberty_leakage)"
  report_line "      classes: macros by master, fill, decap and tap apart, ICG* clock gates, SDF/DFF/ASYNC/DLL/DHL flops,"
  report_line "        clock tree (buffers and inverters in a clock network), hold buffers (hold<N>), logic (the rest)"

  # Add up each cell's leakage
  set leakages [report_liberty_leakage $libraries]
  set clocked [report_clock_cells $block]
  set rows {}
  set bad {}
  set rest 0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set kind [report_kind $master]
    if {$kind eq "other"} {
      error "[$inst getName] is of a class that is neither macro nor standard cell"
    }
    set class [leak_class $inst $master $kind $clocked]
    set flavour macro
    if {$kind ne "macro"} {
      set flavour ?
      regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
    }
    if {$class eq "fill, decap, tap"} {
      incr rest
      continue
    }
    set leakage [leak_get $leakages [$master getName] ""]
    if {![string is double -strict $leakage] || $leakage <= 0 || $leakage > 1} {
      lappend bad "[$inst getName] ($leakage)"
      continue
    }
    set slack ""
    if {$timed && $class in {logic flops "hold buffers"}} {
      set slack [report_worst_slack $cell slack_max]
    }
    lappend rows [list [$inst getName] [$master getName] $flavour $class [leak_unit [$inst getName]] $leakage $slack]
  }
  report_item [expr {[llength $bad] == 0}] cell_leakage \
    [format "%d cells with leakage, %d without a positive figure %s; %d fill, decap and tap cells left out" \
      [llength $rows] [llength $bad] [lrange $bad 0 4] $rest]

  # Sum by flavour and class, and by unit
  set classes {"clock tree" "clock gates" flops logic "hold buffers" SRAMs "register file"}
  set flavours {R L SL macro}
  set cells 0.0
  set macros 0.0
  set count {}
  set sum {}
  set by_unit {}
  set unit_count {}
  foreach row $rows {
    lassign $row name master flavour class unit leakage
    dict incr count "$flavour/$class"
    dict set sum "$flavour/$class" [expr {[leak_get $sum "$flavour/$class" 0.0] + $leakage}]
    dict set by_unit "$unit/$flavour" [expr {[leak_get $by_unit "$unit/$flavour" 0.0] + $leakage}]
    dict incr unit_count $unit
    if {$flavour eq "macro"} {
      set macros [expr {$macros + $leakage}]
    } else {
      set cells [expr {$cells + $leakage}]
    }
  }
  report_line "      leakage at $corner in uW, cells in brackets, by class and flavour:"
  report_line [format "        %-14s %18s %18s %18s %18s %12s" class RVT LVT SLVT macro total]
  foreach class $classes {
    set line [format "        %-14s" $class]
    set total 0.0
    foreach flavour $flavours {
      set key "$flavour/$class"
      set watts [leak_get $sum $key 0.0]
      set total [expr {$total + $watts}]
      append line [format " %18s" "[leak_uw $watts] ([leak_get $count $key 0])"]
    }
    report_line "$line [format %12s [leak_uw $total]]"
  }
  report_line "      leakage at $corner in uW by unit and flavour:"
  report_line [format "        %-24s %7s %10s %10s %10s %10s %10s" unit cells RVT LVT SLVT macro "cells"]
  foreach unit [lsort [dict keys $unit_count]] {
    set line [format "        %-24s %7d" $unit [dict get $unit_count $unit]]
    set standard 0.0
    foreach flavour $flavours {
      set watts [leak_get $by_unit "$unit/$flavour" 0.0]
      if {$flavour ne "macro"} {
        set standard [expr {$standard + $watts}]
      }
      append line [format " %10s" [leak_uw $watts]]
    }
    report_line "$line [format %10s [leak_uw $standard]]"
  }
  report_line [format "      macros (SRAMs and register file): %s uW at %s, not standard cells" [leak_uw $macros] $corner]
  set figure [format "%s uW of standard-cell leakage at %s" [leak_uw $cells] $corner]
  if {$maximum ne ""} {
    report_item [expr {$cells * 1e6 <= $maximum}] leakage_cells "$figure (at most $maximum uW)"
  } else {
    report_item 1 leakage_cells "$figure (no bar given, LEAKAGE_MAX_UW)"
  }

  # Count the cells that could change flavour by their setup slack
  if {$timed} {
    set histogram {}
    set units {}
    set bins [lmap edge [concat -1e9 $edges] {leak_bin [expr {$edge + 0.0}] $edges}]
    lappend bins unconstrained
    foreach row $rows {
      lassign $row name master flavour class unit leakage slack
      if {$class ni {logic flops "hold buffers"}} {
        continue
      }
      set bin [leak_bin $slack $edges]
      dict incr histogram "$unit/$bin"
      dict incr histogram "all/$bin"
      dict set units $unit 1
    }
    report_line "      logic cells, flops and hold buffers by worst setup slack through their outputs at SS (ps):"
    set line [format "        %-24s" unit]
    foreach bin $bins {
      append line [format " %12s" $bin]
    }
    report_line $line
    foreach unit [concat [lsort [dict keys $units]] all] {
      set line [format "        %-24s" $unit]
      foreach bin $bins {
        append line [format " %12d" [leak_get $histogram "$unit/$bin" 0]]
      }
      report_line $line
    }
    set negative [leak_get $histogram "all/< 0" 0]
    report_line "      worst setup slack at SS: [format %.2f [sta::worst_slack -max]] ps, $negative cells on failing paths (not judged here)"
  }

  # Keep every cell's figures for comparisons
  if {$output ne ""} {
    set stream [open [file rootname $output].tsv w]
    puts $stream "instance\tmaster\tflavour\tclass\tunit\tleakage_w\tsetup_slack_ps"
    foreach row $rows {
      puts $stream [join $row \t]
    }
    close $stream
  }
}

report_finish leakage_report

# SLVT share, staging fence and utilization

source [file join [file dirname [info script]] report_lib.tcl]
set ::report_width 24

proc report_um {dbu} {
  return [expr {double($dbu) / $::report_dbu}]
}

proc report_area {inst} {
  set master [$inst getMaster]
  return [expr {[report_um [$master getWidth]] * [report_um [$master getHeight]]}]
}

# Find a utilization maximum in the limits file
# It may stand as a key of its own or as a goal on a utilization figure.
proc report_limit_utilization {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set lines [split $text "\n"]
  lappend lines {[end]}
  set figure ""
  set found {}
  foreach line $lines {
    if {[regexp {^\s*\[} $line]} {
      if {[regexp {utili[sz]ation} $figure] && [info exists maximum]} {
        set found [list "goal $figure" $maximum]
      }
      set figure ""
      unset -nocomplain maximum
      continue
    }
    if {[regexp {^\s*figure\s*=\s*"([^"]*)"} $line -> figure]} {
      continue
    }
    if {[regexp {^\s*max\s*=\s*([0-9.]+)} $line -> value]} {
      set maximum $value
      continue
    }
    if {[regexp {^\s*([A-Za-z_.]*utili[sz]ation[A-Za-z_.]*)\s*=\s*([0-9.]+)} $line -> key value]} {
      set found [list $key $value]
    }
  }
  return $found
}

# Read a string from the [vars] table of the limits file
proc report_limit_var {path key} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set table ""
  foreach line $lines {
    if {[regexp {^\s*\[+([^]]*)\]+} $line -> table]} {
      continue
    }
    if {$table eq "vars" && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value]} {
      return $value
    }
  }
  return ""
}

proc report_run {} {
  set root [report_setting REPORT_ROOT [file normalize [file join [file dirname [info script]] ..]]]
  set results [report_setting RESULTS_DIR [file join $root build/flow/results/asap7/sabah_lsu/base]]
  set database [report_setting REPORT_ODB [file join $results 6_final.odb]]
  set limits [report_setting LIMITS [file join $root signoff/sabah_lsu.limits.toml]]
  set output [report_setting REPORT_OUT ""]
  set slvt_max [report_setting SLVT_MAX_PCT 35.0]
  set unit u_staging
  set region_name staging_fence

  # Open the report file
  if {$output ne ""} {
    file mkdir [file dirname $output]
    set ::report_channel [open $output w]
  }
  report_line "layout_report: $database"
  foreach path [list $database $limits] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }

  # Take the utilization limit from the limits file when it has one
  # Otherwise 70% stands for both figures. The start utilization is 52% with
  # the macros, and the planned hold, scan and repair buffers and the clock
  # tree add a few points, so a core above 70% has grown far beyond the plan
  # and leaves the SRAM channel too little room to route.
  set utilization_max [report_setting UTILIZATION_MAX_PCT ""]
  if {$utilization_max ne ""} {
    set utilization_source "UTILIZATION_MAX_PCT"
  } else {
    set found [report_limit_utilization $limits]
    if {[llength $found] == 2} {
      lassign $found key utilization_max
      set utilization_source "$key in [file tail $limits]"
    } else {
      set utilization_max 70.0
      set utilization_source "the report's own maximum, [file tail $limits] sets none"
    }
  }

  read_db $database
  set block [ord::get_db_block]
  set ::report_dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[report_um [$core dx]] * [report_um [$core dy]]}]

  # Count the instances by kind and flavour
  # The SLVT share counts logic cells only: every standard cell that is not
  # fill, decap or tap, buffers and clock cells included. Macros are not
  # standard cells.
  foreach kind {macro fill decap tap logic other} {
    set count($kind) 0
    set area($kind) 0.0
  }
  set slvt 0
  set flavours {}
  set unit_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [report_kind $master]
    incr count($kind)
    set area($kind) [expr {$area($kind) + [report_area $inst]}]
    if {$kind ne "logic"} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    } else {
      dict incr flavours unknown
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match "$unit/*" [$inst getName]]} {
      lappend unit_cells $inst
    }
  }
  if {$count(logic) == 0} {
    error "no logic cells in $database"
  }
  if {$count(other) > 0} {
    error "$count(other) instances of a class that is neither macro nor standard cell"
  }
  report_line [format "      instances: %d logic, %d tap, %d fill, %d decap, %d macros" \
    $count(logic) $count(tap) $count(fill) $count(decap) $count(macro)]
  set mix {}
  dict for {flavour number} $flavours {
    lappend mix "$flavour $number"
  }
  report_line "      logic cells by flavour: [join $mix {, }]"
  report_line "      counting: logic cells are all standard cells but fill, decap and tap, buffers and clock cells included, macros excluded"

  # Judge the SLVT share
  set slvt_share [expr {100.0 * $slvt / $count(logic)}]
  report_item [expr {$slvt_share <= $slvt_max}] slvt_share \
    [format "%d of %d logic cells end in _ASAP7_75t_SL, %.3f%% (at most %.1f%%)" \
      $slvt $count(logic) $slvt_share $slvt_max]

  # Find the staging fence and the box that fence.tcl builds it from
  set region [$block findRegion $region_name]
  set property [odb::dbStringProperty_find $block staging_fence_box]
  if {$region eq "NULL"} {
    report_item 0 staging_fence_box "no region $region_name"
  } elseif {$property eq "NULL"} {
    report_item 0 staging_fence_box "no staging_fence_box property, so the box that flow/fence.tcl builds is unknown"
  } else {
    set boxes [$region getBoundaries]
    set box [lindex $boxes 0]
    set planned [$property getValue]
    set actual [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set width [report_um [$box getDX]]
    set height [report_um [$box getDY]]
    report_item [expr {[llength $boxes] == 1 && $actual eq $planned}] staging_fence_box \
      [format "(%.3f, %.3f) to (%.3f, %.3f), %.3f x %.3f um, %.1f um2, %s, %s" \
        [report_um [$box xMin]] [report_um [$box yMin]] [report_um [$box xMax]] [report_um [$box yMax]] \
        $width $height [expr {$width * $height}] [string tolower [$region getRegionType]] \
        [expr {[llength $boxes] != 1 ? "[llength $boxes] boxes" : \
          ($actual eq $planned ? "as flow/fence.tcl builds it" : \
          [format "flow/fence.tcl builds (%.3f, %.3f) to (%.3f, %.3f)" {*}[lmap value $planned {report_um $value}]])}]]

    # Judge the staging cells against the box
    # A cell counts as inside only if its whole outline lies in the box.
    set inside 0
    set grouped 0
    set unit_slvt 0
    set unit_area 0.0
    set outside {}
    foreach inst $unit_cells {
      set cell [$inst getBBox]
      if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
        incr inside
      } else {
        lappend outside [$inst getName]
      }
      if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $region_name} {
        incr grouped
      }
      if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr unit_slvt
      }
      set unit_area [expr {$unit_area + [report_area $inst]}]
    }
    set adopted 0
    set group [$block findGroup $region_name]
    if {$group ne "NULL"} {
      foreach inst [$group getInsts] {
        if {![string match "$unit/*" [$inst getName]]} {
          incr adopted
        }
      }
    }
    set unit_count [llength $unit_cells]
    set figure [format "%d of %d %s cells inside the box, %d outside" $inside $unit_count $unit [llength $outside]]
    if {[llength $outside] > 0} {
      append figure " [lrange $outside 0 4]"
    }
    report_item [expr {$unit_count > 0 && [llength $outside] == 0}] staging_fence_cells $figure

    # Hold the fence and the staging cells to the box in the limits
    set limit_box [report_limit_var $limits staging_box_um]
    if {[llength $limit_box] != 4 || ![string is double -strict [lindex $limit_box 0]]} {
      report_item 0 staging_limit_box "no staging_box_um of four numbers under \[vars\] in [file tail $limits]"
    } else {
      lassign [lmap value $limit_box {expr {round($value * $::report_dbu)}}] limit_x0 limit_y0 limit_x1 limit_y1
      set fits [expr {[$box xMin] >= $limit_x0 && [$box yMin] >= $limit_y0 && [$box xMax] <= $limit_x1 && [$box yMax] <= $limit_y1}]
      report_item $fits staging_limit_box [format "fence %s the limits' box (%s) um" \
        [expr {$fits ? "lies inside" : "does not fit"}] [join $limit_box " "]]
      set strays 0
      foreach inst $unit_cells {
        set cell [$inst getBBox]
        if {[$cell xMin] < $limit_x0 || [$cell xMax] > $limit_x1 || [$cell yMin] < $limit_y0 || [$cell yMax] > $limit_y1} {
          incr strays
        }
      }
      report_item [expr {$unit_count > 0 && $strays == 0}] staging_limit_cells \
        [format "%d of %d %s cells outside the limits' box" $strays $unit_count $unit]
    }
    report_line [format "      %d %s cells in the group, %d adopted buffers, %.1f um2 of %s cells, %.1f%% of the box" \
      $grouped $unit $adopted $unit_area $unit [expr {100.0 * $unit_area / ($width * $height)}]]
    if {$unit_count > 0} {
      report_line [format "      SLVT share of %s: %d of %d cells, %.3f%%" \
        $unit $unit_slvt $unit_count [expr {100.0 * $unit_slvt / $unit_count}]]
    }
  }

  # Judge the utilization both ways
  # With macros it is the sign-off figure: logic, taps and macros over the
  # core, fill and decap left out. Without them, logic and taps over the core
  # less the macro outlines.
  set cells [expr {$area(logic) + $area(tap)}]
  set with_macros [expr {100.0 * ($cells + $area(macro)) / $core_area}]
  set without_macros [expr {100.0 * $cells / ($core_area - $area(macro))}]
  report_line "      utilization: logic, taps and macros over the core, and logic and taps over the core less the macro outlines"
  report_line [format "      core %.1f um2, logic %.1f um2, taps %.1f um2, macros %.1f um2, fill %.1f um2, decap %.1f um2" \
    $core_area $area(logic) $area(tap) $area(macro) $area(fill) $area(decap)]
  report_item [expr {$with_macros <= $utilization_max}] utilization_with_macros \
    [format "%.2f%% (at most %.1f%%, %s)" $with_macros $utilization_max $utilization_source]
  report_item [expr {$without_macros <= $utilization_max}] utilization_cells \
    [format "%.2f%% of the core outside the macros (at most %.1f%%)" $without_macros $utilization_max]
}

report_finish layout_report

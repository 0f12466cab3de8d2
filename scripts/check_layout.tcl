# Floorplan and scan target check

source [file join [file dirname [info script]] report_lib.tcl]

set ::check_passed 0
set ::check_failed 0

# Print one item and count it
proc check_item {ok name figure} {
  if {$ok} {
    incr ::check_passed
    puts [format "PASS  %-28s %s" $name $figure]
  } else {
    incr ::check_failed
    puts [format "FAIL  %-28s %s" $name $figure]
  }
}

proc check_um {dbu} {
  return [expr {double($dbu) / $::check_dbu}]
}

proc check_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read one key of a table in the limits file
proc check_toml_value {path table key} {
  set file [open $path]
  set text [read $file]
  close $file
  set current ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> current]} {
      continue
    }
    if {$current eq $table && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value]} {
      return $value
    }
  }
  error "$path has no $key in \[$table\]"
}

# Sum instance areas over the core
proc check_utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# Find the edge that a pin touches
proc check_pin_side {box die} {
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

# Trace a clock pin back to its port
# Buffers, inverters and clock gates are passed through, anything else stops
# the trace.
proc check_clock_root {iterm} {
  for {set hop 0} {$hop < 64} {incr hop} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set iterm $next
  }
  return ""
}

# Follow a scan path to the next scan input or scan output
# Buffers and inverters on the way are passed through.
proc check_scan_next {net} {
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|DLL|DHL)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

proc check_flop_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Find the synchronizer instances in the synthesized netlist
# Hierarchical synthesis names each copy of a module after its instance path,
# and a plain module name leaves only the instance name to go by.
proc check_synchronizers {netlist} {
  set file [open $netlist]
  set ::check_sync_paths {}
  set ::check_sync_names {}
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+\\?lsu_sync\$[^.]+\.(\S+)\s*\(} $line -> path]} {
      lappend ::check_sync_paths "$path."
    } elseif {[regexp {^\s+\\?lsu_sync\s+\\?(\S+)\s*\(} $line -> name]} {
      lappend ::check_sync_names $name
    }
  }
  close $file
  if {[llength $::check_sync_paths] + [llength $::check_sync_names] == 0} {
    error "no instance of lsu_sync in $netlist"
  }
}

proc check_is_synchronizer {inst} {
  set name [string map {\\ "" / .} [$inst getName]]
  foreach path $::check_sync_paths {
    if {[string first $path $name] == 0} {
      return 1
    }
  }
  foreach instance $::check_sync_names {
    if {[string first "$instance." $name] == 0 || [string first ".$instance." $name] >= 0} {
      return 1
    }
  }
  return 0
}

proc check_run {} {
  set root [check_setting CHECK_ROOT [file normalize [file join [file dirname [info script]] ..]]]
  set results [check_setting RESULTS_DIR [file join $root build/flow/results/asap7/sabah_lsu/base]]
  set layout_odb [check_setting LAYOUT_ODB [file join $results 3_place.odb]]
  set floorplan_odb [check_setting FLOORPLAN_ODB [file join $results 2_1_floorplan.odb]]
  set config [check_setting FLOW_CONFIG [file join $root flow/config.mk]]
  set limits [check_setting LIMITS [file join $root signoff/sabah_lsu.limits.toml]]
  set netlist [check_setting SYNTH_NETLIST [file join $results 1_2_yosys.v]]
  puts "check_layout: $layout_odb"

  # Check the start utilization on the floorplan database
  foreach path [list $floorplan_odb $layout_odb $limits $netlist] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_odb
  set utilization [check_utilization [[$floorplan_db getChip] getBlock]]
  odb::dbDatabase_destroy $floorplan_db
  check_item [expr {abs($utilization - 52.0) <= 2.0}] utilization_at_floorplan \
    [format "%.1f%% (target 52 +/- 2)" $utilization]

  # Read the placed database
  read_db $layout_odb
  set block [ord::get_db_block]
  set ::check_dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Check the outline
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check_item [expr {$aspect >= 0.95 && $aspect <= 1.05}] outline_near_square \
    [format "%.2f x %.2f um, aspect %.3f" [check_um [$die dx]] [check_um [$die dy]] $aspect]

  # Find the macros by master and hierarchical name
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  set roles {
    bank0_low  fakeram7_64x256    {u_line_buffer/g_bank\[0\].u_low/*}  MY
    bank1_low  fakeram7_64x256    {u_line_buffer/g_bank\[1\].u_low/*}  MY
    bank0_high fakeram7_64x256    {u_line_buffer/g_bank\[0\].u_high/*} R0
    bank1_high fakeram7_64x256    {u_line_buffer/g_bank\[1\].u_high/*} R0
    lane_map   fakeram7_64x256    {u_lane_map/*}                         R0
    queue      fakeregfile_128x64 {u_req_queue/*}                        MY
  }
  set found 1
  foreach {role master_name pattern orient} $roles {
    set matches {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      set found 0
      check_item 0 macro_$role "[llength $matches] instances of $master_name match $pattern"
      continue
    }
    set macro($role) [lindex $matches 0]
    set planned($role) $orient
  }
  check_item [expr {$found && [llength $macros] == 6}] macro_count "[llength $macros] macros, 6 planned"
  if {!$found} {
    error "macros cannot be identified"
  }

  # Check placement status, core containment and overlaps
  set outside {}
  set unfixed {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend unfixed [$inst getName]
    }
  }
  check_item [expr {[llength $outside] == 0}] macros_inside_core "[llength $outside] outside $outside"
  check_item [expr {[llength $unfixed] == 0}] macros_fixed "[llength $unfixed] not fixed $unfixed"
  set overlaps 0
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        incr overlaps
      }
    }
  }
  check_item [expr {$overlaps == 0}] macros_not_overlapping "$overlaps overlapping pairs"

  # Check orientations
  set wrong {}
  foreach role [array names macro] {
    if {[$macro($role) getOrient] ne $planned($role)} {
      lappend wrong "$role [$macro($role) getOrient]"
    }
  }
  check_item [expr {[llength $wrong] == 0}] macro_orientation \
    [expr {[llength $wrong] == 0 ? "left column and queue MY, right column and lane map R0" : $wrong}]

  # Check the line buffer arrangement
  set left [$macro(bank1_low) getBBox]
  set right [$macro(bank1_high) getBBox]
  set channel [check_um [expr {[$right xMin] - [$left xMax]}]]
  set stack_gap [expr {round(0.048 * $::check_dbu)}]
  set stacked [expr {[[$macro(bank0_low) getBBox] yMin] == [$left yMax] + $stack_gap \
    && [[$macro(bank0_high) getBBox] yMin] == [$right yMax] + $stack_gap \
    && [[$macro(bank0_low) getBBox] xMin] == [$left xMin] \
    && [[$macro(bank0_high) getBBox] xMin] == [$right xMin]}]
  check_item [expr {$stacked && abs($channel - 24.0) < 0.06}] line_buffer_columns \
    [format "bank 0 over bank 1 in two columns %s, channel %.3f um (planned 24)" \
      [expr {$stacked ? "stacked" : "not stacked"}] $channel]

  # Check the lane map and queue against the core edges
  set lane_box [$macro(lane_map) getBBox]
  set queue_box [$macro(queue) getBBox]
  set lane_gap [check_um [expr {[$core yMax] - [$lane_box yMax]}]]
  set queue_gap [check_um [expr {max([$queue_box xMin] - [$core xMin], [$queue_box yMin] - [$core yMin])}]]
  check_item [expr {$lane_gap < 0.27 && $queue_gap < 0.27}] macros_flush_with_core \
    [format "lane map %.3f um below the north edge, queue %.3f um from the south-west corner" $lane_gap $queue_gap]

  # Check that macro pins sit on M4 tracks
  set m4 [[ord::get_db_tech] findLayer M4]
  set grid [$block findTrackGrid $m4]
  set tracks {}
  foreach y [$grid getGridY] {
    dict set tracks $y 1
  }
  set off_track 0
  set pins 0
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set shape [$iterm getBBox]
      incr pins
      if {![dict exists $tracks [expr {([$shape yMin] + [$shape yMax]) / 2}]]} {
        incr off_track
      }
    }
  }
  check_item [expr {$pins > 0 && $off_track == 0}] macro_pins_on_track "$off_track of $pins macro pin shapes off the M4 tracks"

  # Check the halos on the blocked edges
  # The pin edge faces west in the master frame, so MY turns it east. Edges
  # that abut the core edge or another macro need no halo.
  set halo [expr {round(2.0 * $::check_dbu)}]
  set strips {}
  foreach role [array names macro] {
    set box [$macro($role) getBBox]
    set pin_edge [expr {[$macro($role) getOrient] eq "MY" ? "east" : "west"}]
    foreach edge {west south east north} {
      if {$edge eq $pin_edge} {
        continue
      }
      switch $edge {
        west {set strip [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]}
        east {set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]}
        south {set strip [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]}
        north {set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]}
      }
      lassign $strip x0 y0 x1 y1
      set x0 [expr {max($x0, [$core xMin])}]
      set y0 [expr {max($y0, [$core yMin])}]
      set x1 [expr {min($x1, [$core xMax])}]
      set y1 [expr {min($y1, [$core yMax])}]
      if {$x1 - $x0 < $halo / 2 || $y1 - $y0 < $halo / 2} {
        continue
      }
      set covered 0
      foreach other $macros {
        set b [$other getBBox]
        if {$other ne $macro($role) && [$b xMin] <= $x0 && [$b xMax] >= $x1 && [$b yMin] <= $y0 && [$b yMax] >= $y1} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend strips [list $role $edge $x0 $y0 $x1 $y1]
      }
    }
  }
  set rows_in_halo 0
  foreach row [$block getRows] {
    set b [$row getBBox]
    foreach strip $strips {
      lassign $strip role edge x0 y0 x1 y1
      if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
        incr rows_in_halo
      }
    }
  }
  set site [[lindex [$block getRows] 0] getSite]
  set row_y {}
  foreach row [$block getRows] {
    dict set row_y [[$row getBBox] yMin] 1
  }
  set movable 0
  set on_site 0
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set b [$inst getBBox]
    if {![$inst isFixed]} {
      incr movable
      if {[dict exists $row_y [$b yMin]] && ([$b xMin] - [$core xMin]) % [$site getWidth] == 0} {
        incr on_site
      }
    }
    foreach strip $strips {
      lassign $strip role edge x0 y0 x1 y1
      if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
        lappend intruders "[$inst getName] ($role $edge)"
      }
    }
  }
  # Judge cells only once placement is legal
  # Global placement still overlaps the row-free halos, which legalization
  # then clears.
  set legal [expr {$movable > 0 && $on_site >= 0.999 * $movable}]
  if {$legal} {
    check_item [expr {[llength $strips] > 0 && $rows_in_halo == 0 && [llength $intruders] == 0}] macro_halos \
      "$rows_in_halo rows and [llength $intruders] cells in the 2 um halos of [llength $strips] blocked edges [lrange $intruders 0 4]"
  } else {
    check_item [expr {[llength $strips] > 0 && $rows_in_halo == 0}] macro_halos \
      "$rows_in_halo rows in the 2 um halos of [llength $strips] blocked edges, cells not judged before legalization ([llength $intruders] overlap there now)"
  }

  # Check the pin sides by interface
  set expected {
    iss_* west wb_* east l1_req_* south l1_rsp_* south
    ahb_* north scan_* north clk north hclk north rst_n north
  }
  set layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
  set misplaced {}
  set wrong_layer {}
  set unmatched {}
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    set name [$bterm getName]
    set side ""
    foreach {pattern wanted} $expected {
      if {[string match $pattern $name]} {
        set side $wanted
        break
      }
    }
    if {$side eq ""} {
      lappend unmatched $name
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend misplaced "$name unplaced"
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set actual [check_pin_side $box $die]
        if {$actual ne $side} {
          lappend misplaced "$name $actual"
        }
        if {[[$box getTechLayer] getName] ni [dict get $layers $side]} {
          lappend wrong_layer "$name [[$box getTechLayer] getName]"
        }
        set location($name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  check_item [expr {[llength $unmatched] == 0}] port_prefixes "[llength $unmatched] of $signal_pins ports without a planned side [lrange $unmatched 0 4]"
  check_item [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] of $signal_pins pins off their side [lrange $misplaced 0 4]"
  check_item [expr {[llength $wrong_layer] == 0}] pin_layers "[llength $wrong_layer] pins off M4/M6 (west, east) or M5/M7 (north, south) [lrange $wrong_layer 0 4]"

  # Check the clock pin and the L1 groups along their edges
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  if {[info exists location(clk)]} {
    set offset [check_um [expr {abs([lindex $location(clk) 0] - $middle)}]]
    check_item [expr {$offset <= 2.0}] clock_pin_middle [format "clk %.2f um from the middle of the north edge" $offset]
  } else {
    check_item 0 clock_pin_middle "clk has no pin"
  }
  set channel_low [[$macro(bank1_low) getBBox] xMin]
  set channel_high [[$macro(bank1_high) getBBox] xMax]
  set strays {}
  foreach name [array names location] {
    set x [lindex $location($name) 0]
    if {[regexp {^l1_req_(valid|ready|write|id|addr)} $name] && $x >= $channel_low} {
      lappend strays $name
    }
    if {[string match l1_rsp_* $name] && ($x < $channel_low || $x > $channel_high)} {
      lappend strays $name
    }
    if {[regexp {^l1_req_(data|be)} $name] && $x <= ($channel_low + $channel_high) / 2} {
      lappend strays $name
    }
  }
  check_item [expr {[llength $strays] == 0}] l1_pin_groups \
    "[llength $strays] L1 pins outside their group (request south-west, response under the line buffer, data south-east) [lrange $strays 0 4]"

  # Check the routing layers
  set limit_layer [check_toml_value $limits routing top_layer]
  set limit_supply [check_toml_value $limits routing top_supply_layer]
  set max_layer [check_setting MAX_ROUTING_LAYER ""]
  if {$max_layer eq ""} {
    set max_layer [report_flow_list $config MAX_ROUTING_LAYER]
  }
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
  check_item [expr {$max_layer eq $limit_layer}] max_routing_layer "MAX_ROUTING_LAYER $max_layer, limit $limit_layer"
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  set high_wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [odb::dbWire_getShapes $wire] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
  check_item [expr {[llength $high] == 0 && $high_wires == 0}] signal_layers \
    "[llength $high] signal pins and $high_wires signal wire shapes above $limit_layer"

  # Check the supply pins
  set supply_layers {}
  set supply_pins 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend supply_layers "no $name"
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr supply_pins
          dict set supply_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set supply_layers [dict keys $supply_layers]
  check_item [expr {$supply_pins > 0 && $supply_layers eq $limit_supply}] supply_pins \
    "$supply_pins VDD and VSS pin shapes on [expr {$supply_pins ? $supply_layers : "no layer"}], limit $limit_supply"

  # Check the staging fence
  set region [$block findRegion staging_fence]
  if {$region eq "NULL"} {
    check_item 0 staging_fence "no region staging_fence"
  } else {
    set boxes [$region getBoundaries]
    set box [lindex $boxes 0]
    set width [check_um [$box getDX]]
    set height [check_um [$box getDY]]
    set gap [check_um [expr {[$core xMax] - [$box xMax]}]]
    check_item [expr {[llength $boxes] == 1 && $gap >= 0 && $gap <= 3.0 && $width >= 27.9 && abs($height - 92.0) <= 0.3}] \
      staging_fence_box [format "(%.3f, %.3f) to (%.3f, %.3f), %.2f x %.2f um, %.0f um2, %.2f um from the east edge, %s" \
        [check_um [$box xMin]] [check_um [$box yMin]] [check_um [$box xMax]] [check_um [$box yMax]] \
        $width $height [expr {$width * $height}] $gap [string tolower [$region getRegionType]]]
    set members 0
    set staging_members 0
    set others {}
    set stray {}
    set cell_area 0.0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        if {[string match u_staging/* [$inst getName]]} {
          incr staging_members
        } elseif {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          lappend others [$inst getName]
        }
        set b [$inst getBBox]
        set cell_area [expr {$cell_area + [check_um [$b getDX]] * [check_um [$b getDY]]}]
        if {[$b xMin] < [$box xMin] || [$b xMax] > [$box xMax] || [$b yMin] < [$box yMin] || [$b yMax] > [$box yMax]} {
          lappend stray [$inst getName]
        }
      }
    }
    set staging 0
    foreach inst [$block getInsts] {
      if {[string match u_staging/* [$inst getName]]} {
        incr staging
      }
    }

    # Judge strictly once placement is legal
    # Cells that timing-driven global placement adds inside the staging file
    # join the group before legalization, and global placement may leave a
    # few members just outside the box.
    set density [expr {100.0 * $cell_area / ($width * $height)}]
    set figure [format "%d of %d u_staging cells and %d buffers in the group, %d other cells, %d outside the box, %.0f um2 of cells, density %.0f%% (at most 70)" \
      $staging_members $staging [expr {$members - $staging_members - [llength $others]}] [llength $others] \
      [llength $stray] $cell_area $density]
    if {$legal} {
      check_item [expr {$staging > 0 && $staging_members == $staging && [llength $others] == 0 \
        && [llength $stray] == 0 && $density <= 70.0}] staging_fence_cells $figure
    } else {
      check_item [expr {$staging > 0 && $staging_members >= 0.95 * $staging && [llength $others] == 0 \
        && [llength $stray] <= 0.01 * $members && $density <= 70.0}] staging_fence_cells \
        "$figure, before legalization (at least 95% in the group, at most 1% outside)"
    }
  }

  # Trace the scan chains
  check_synchronizers $netlist
  set chains 0
  set problems {}
  set chain_flops 0
  for {set index 0} {$index < 64} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
      break
    }
    set net [$bterm getNet]
    set domains {}
    set length 0
    set end ""
    set visited {}
    while {$net ne "NULL" && $net ne ""} {
      set next [check_scan_next $net]
      if {[llength $next] == 0} {
        break
      }
      lassign $next kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict exists $visited [$object getId]]} {
        lappend problems "chain $index loops"
        break
      }
      dict set visited [$object getId] 1
      incr length
      set root [check_clock_root [$object findITerm CLK]]
      if {$root eq ""} {
        lappend problems "chain $index: clock of [$object getName] cannot be traced"
      }
      dict set domains $root 1
      if {[check_is_synchronizer $object]} {
        lappend problems "chain $index holds synchronizer [$object getName]"
      }
      set net [check_flop_output $object]
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend problems "chain $index ends at [expr {$end eq "" ? "no port" : $end}] after $length flops"
      continue
    }
    if {[llength [dict keys $domains]] != 1} {
      lappend problems "chain $index spans clocks [dict keys $domains]"
    }
    incr chains
    incr chain_flops $length
  }
  set sync_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [check_is_synchronizer $inst]} {
      incr sync_count
    }
  }
  check_item [expr {$chains == 16 && [llength $problems] == 0}] scan_chains \
    "$chains of 16 chains traced, $chain_flops flops, [llength $problems] problems [lrange $problems 0 4]"
  check_item [expr {$sync_count > 0}] synchronizers_found "$sync_count synchronizer flops in lsu_sync instances, none allowed in a chain"
}

# Run every item and fail on anything unreadable
if {[catch {check_run} message]} {
  puts "FAIL  check_layout                 cannot complete: $message"
  incr ::check_failed
}
puts "check_layout: $::check_passed passed, $::check_failed failed"
if {$::check_failed > 0} {
  exit 1
}
exit 0

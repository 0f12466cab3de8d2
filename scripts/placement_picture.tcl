# Placement picture data

# Fail, and leave no partial dump behind for the drawing step
proc picture_fail {message} {
  puts "placement_picture: FAIL, $message"
  if {[info exists ::picture_channel]} {
    close $::picture_channel
    file delete $::picture_output
  }
  exit 1
}

proc picture_um {value} {
  return [format %.4f [expr {double($value) / $::picture_dbu}]]
}

# Write one row of kind, name, master, unit and box in um
proc picture_row {kind name master unit x0 y0 x1 y1} {
  puts $::picture_channel [join [list $kind $name $master $unit \
    [picture_um $x0] [picture_um $y0] [picture_um $x1] [picture_um $y1]] "\t"]
}

proc picture_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set database [picture_setting PICTURE_ODB [file join $root build/flow/results/asap7/sabah_lsu/base/3_place.odb]]
set ::picture_output [picture_setting PICTURE_DATA [file join $root build/reports/placement.tsv]]

# Open the database
puts "placement_picture: reading $database"
if {![file isfile $database] || ![file readable $database]} {
  picture_fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
  picture_fail "cannot load $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  picture_fail "$database holds no block"
}
set ::picture_dbu [$block getDbUnitsPerMicron]

file mkdir [file dirname $::picture_output]
set ::picture_channel [open $::picture_output w]
puts $::picture_channel [join {kind name master unit x0 y0 x1 y1} "\t"]
picture_row design [$block getName] "" "" 0 0 0 0
picture_row database $database "" "" 0 0 0 0

# Record the die and core outlines
set die [$block getDieArea]
picture_row die die "" "" [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set core [$block getCoreArea]
picture_row core core "" "" [$core xMin] [$core yMin] [$core xMax] [$core yMax]

# Record the staging fence
# The region is made at placement from the box that the floorplan recorded,
# so a floorplan database has the box alone.
set fences 0
set region [$block findRegion staging_fence]
if {$region ne "NULL"} {
  foreach box [$region getBoundaries] {
    picture_row fence [$region getName] region "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr fences
  }
  puts "placement_picture: fence from region [$region getName], $fences boxes"
} else {
  set property [odb::dbStringProperty_find $block staging_fence_box]
  if {$property ne "NULL" && [llength [$property getValue]] == 4} {
    picture_row fence staging_fence property "" {*}[$property getValue]
    incr fences
    puts "placement_picture: fence from property staging_fence_box"
  }
}

# Record the macros and placed cells by unit
# The unit is the top-level instance that a name begins with. A generate
# scope in front of it (g_quad[0].u_agu) is dropped, so that every copy shares
# one unit. An escaped slash does not end the first part, because the clock
# tree names top-level buffers after a unit's net (clkbuf_0_u_return\/launch_clk).
# Taps and other physical-only cells carry no data and are left out.
# With PICTURE_UNITS set to clock, the cells of the clk tree are drawn by
# level and flavour instead, and every other cell goes with the top level. With it set
# to flavour, every cell is drawn by its threshold flavour.
set clock_mode [expr {[picture_setting PICTURE_UNITS unit] eq "clock"}]
set flavour_mode [expr {[picture_setting PICTURE_UNITS unit] eq "flavour"}]
set clock_levels {
  "clk root" clktree_root "clk center" clktree_center_* "clk quadrant" clktree_quadrant_*
  "clk tap" clktree_tap_* "gate clone" *_clone_* "group buffer" clktree_group_*
  "leaf buffer" clktree_leaf_* "macro buffer" clktree_macro_*
}
set macros 0
set cells 0
set skipped 0
set units {}
set known {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set unit ""
  if {[regexp {^((?:[^/\\]|\\.)*)/} $name -> first]} {
    set first [regsub {^.*\.} $first {}]
    if {[string match u_* $first]} {
      set unit $first
    }
  }
  if {$clock_mode} {
    set unit ""
    foreach {level pattern} $clock_levels {
      if {[string match $pattern $name] && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        set unit "$level, [dict get {R RVT L LVT SL SLVT} $flavour]"
        break
      }
    }
  }
  if {$flavour_mode} {
    set unit ""
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      set unit [dict get {R RVT L LVT SL SLVT} $flavour]
    }
  }
  if {$unit ne ""} {
    dict set known $unit 1
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    if {[$inst isPlaced]} {
      picture_row macro $name [$master getName] $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr macros
    }
    continue
  }
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [$master isFiller]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr skipped
    continue
  }
  picture_row cell $name [$master getName] $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  dict incr units [expr {$unit eq "" ? "(top)" : $unit}]
  incr cells
}

# List every unit, placed or not, so that colours do not depend on the stage
foreach unit [lsort [dict keys $known]] {
  picture_row unit $unit "" $unit 0 0 0 0
}

# Report the counts and judge what was found
foreach unit [lsort [dict keys $units]] {
  puts [format "placement_picture:   %-16s %6d cells" $unit [dict get $units $unit]]
}
puts "placement_picture: $cells placed cells, $skipped unplaced, $macros macros, $fences fence boxes"
if {$cells == 0} {
  picture_fail "no placed cells in $database"
}
if {$macros == 0} {
  picture_fail "no placed macros in $database"
}
if {$clock_mode && [dict size $known] == 0} {
  picture_fail "no cells of the clk tree in $database"
}
if {$fences == 0} {
  picture_fail "no staging_fence region or staging_fence_box property in $database"
}
close $::picture_channel
puts "placement_picture: wrote $::picture_output"
exit 0

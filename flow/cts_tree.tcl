# Core clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_master [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
set sram_master [[ord::get_db] findMaster $::env(CLOCK_SRAM_BUFFER)]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set group_master [[ord::get_db] findMaster $::env(CLOCK_GROUP_BUFFER)]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
foreach master [list $tree_master $tap_master $sram_master $gate_master $group_master $leaf_master] {
  if {$master eq "NULL"} {
    utl::error FLW 940 "A clock tree cell of the configuration is not in the library."
  }
}

# Place a cell with its middle at a point inside the core
proc tree_place {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max(round($x - [$master getWidth] / 2.0), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y - [$master getHeight] / 2.0), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Add a clock buffer and its output net
proc tree_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  tree_place $inst $x $y
  return $output
}

# Find the middle of a list of sinks
# Each sink is a list of its pin, x and y.
proc tree_middle {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Split sinks into compact parts by place
# A part holds at most count sinks and spans at most span um (width plus
# height). Parts over the count are cut across the longer side of their box
# at the share of the parts on either side, so that the parts come out of
# equal size. Parts over the span only are cut at the widest gap along that
# side, which takes outlying sinks off without halving the rest.
proc tree_split {sinks count span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set size [llength $sinks]
  if {$size <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$size <= $count && $width + $height <= $span * $dbu} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  if {$size > $count} {
    set parts [expr {int(ceil(double($size) / $count))}]
    set cut [expr {round(double($size) * ($parts / 2) / $parts)}]
  } else {
    set cut 1
    set widest 0
    for {set index 1} {$index < $size} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
  }
  return [concat [tree_split [lrange $sorted 0 [expr {$cut - 1}]] $count $span] \
    [tree_split [lrange $sorted $cut end] $count $span]]
}

# Take the sinks off the clock port's net
# Registers of clock gates are followed through their gate. Macro clock pins
# are kept apart, since they hang on branches of their own.
set port_net [[$block findBTerm clk] getNet]
set sinks {}
set gates {}
set macro_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_pins [$inst getName] $iterm
  } elseif {[string match ICG* $master_name]} {
    set gated [[$inst findITerm GCLK] getNet]
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        lappend sinks [list $load $x $y [$inst getName]]
      }
    }
    dict set gates [$inst getName] [list $inst $gated]
  } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y ""]
  } else {
    utl::error FLW 941 "Unexpected sink [$inst getName] ($master_name) on clk."
  }
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
dict for {name pins} $macro_pins {
  foreach iterm $pins {
    $iterm disconnect
  }
}
puts [format "Clock: %d registers, %d of them behind %d clock gates, and %d macros on clk" \
  [llength $sinks] [llength [lsearch -all -not -exact -index 3 $sinks ""]] [dict size $gates] [dict size $macro_pins]]

# Lay the tap grid over the core
# Sixteen taps stand at the middles of a 4 x 4 grid of regions, and the
# H-tree above them gives every tap the same wire from the root.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set region_width [expr {double([$core dx]) / 4}]
set region_height [expr {double([$core dy]) / 4}]
proc tree_region {x y} {
  upvar core_x0 core_x0 core_y0 core_y0 region_width region_width region_height region_height
  set column [expr {min(max(int(($x - $core_x0) / $region_width), 0), 3)}]
  set row [expr {min(max(int(($y - $core_y0) / $region_height), 0), 3)}]
  return [list $column $row]
}

# Split each gate's registers into compact parts
# The free registers count as one more gate. Each part is hung on the tap of
# the region that holds its middle.
set parts {}
foreach gate [lsort -unique [lmap sink $sinks {lindex $sink 3}]] {
  set members [lmap sink [lsearch -all -inline -exact -index 3 $sinks $gate] {lrange $sink 0 2}]
  foreach part [tree_split $members $::env(CLOCK_GROUP_SINKS) $::env(CLOCK_GROUP_SPAN)] {
    lappend parts [list $gate $part]
  }
}

# Build the tree from the port to the taps
# The root buffer stands at the clk pin and the trunk runs to the middle of
# the core. There two buffers drive the west and east halves of an H to the
# quadrants, and each quadrant drives a smaller H to its four taps. With one
# buffer for the whole first H, the quadrants saw 89 ps of slew at SS.
set pin_box [[$block findBTerm clk] getBBox]
set root_net [tree_buffer $tree_master clktree_root $port_net \
  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] [expr {[$core yMax] - 1.0 * $dbu}]]
set middle_x [expr {$core_x0 + 2 * $region_width}]
set middle_y [expr {$core_y0 + 2 * $region_height}]
set trunk_nets [list $port_net $root_net]
set taps {}
foreach quadrant_column {0 1} {
  set center_net [tree_buffer $tree_master "clktree_center_$quadrant_column" $root_net $middle_x $middle_y]
  lappend trunk_nets $center_net
  foreach quadrant_row {0 1} {
    set name "clktree_quadrant_${quadrant_column}_${quadrant_row}"
    set quadrant_net [tree_buffer $tree_master $name $center_net \
      [expr {$core_x0 + (2 * $quadrant_column + 1) * $region_width}] \
      [expr {$core_y0 + (2 * $quadrant_row + 1) * $region_height}]]
    lappend trunk_nets $quadrant_net
    foreach column [list [expr {2 * $quadrant_column}] [expr {2 * $quadrant_column + 1}]] {
      foreach row [list [expr {2 * $quadrant_row}] [expr {2 * $quadrant_row + 1}]] {
        set x [expr {$core_x0 + ($column + 0.5) * $region_width}]
        set y [expr {$core_y0 + ($row + 0.5) * $region_height}]
        set tap_net [tree_buffer $tap_master "clktree_tap_${column}_${row}" $quadrant_net $x $y]
        dict set taps [list $column $row] [list $tap_net $x $y]
      }
    }
  }
}

# Build each part below its tap
# Each part gets its own clock gate, a clone of its gate, or for free
# registers a buffer of about the gate's delay, so that every register sits
# below the same levels. Below it, each leaf buffer drives a compact set of
# registers.
set clones 0
set group_buffers 0
set leaves 0
set clone_index {}
foreach entry $parts {
  lassign $entry gate part
  lassign [tree_middle $part] x y
  set tap_net [lindex [dict get $taps [tree_region $x $y]] 0]
  set leaf_list [tree_split $part $::env(CLOCK_LEAF_SINKS) $::env(CLOCK_LEAF_SPAN)]
  if {$gate eq ""} {
    set part_net [tree_buffer $group_master "clktree_group_$group_buffers" $tap_net $x $y]
    incr group_buffers
  } else {
    lassign [dict get $gates $gate] original original_net
    set index [expr {[dict exists $clone_index $gate] ? [dict get $clone_index $gate] : 0}]
    dict set clone_index $gate [expr {$index + 1}]
    set clone [odb::dbInst_create $block $gate_master "${gate}_clone_$index"]
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    [$clone findITerm CLK] connect $tap_net
    set part_net [odb::dbNet_create $block "${gate}_clone_${index}_gclk"]
    $part_net setSigType CLOCK
    [$clone findITerm GCLK] connect $part_net
    tree_place $clone $x $y
    incr clones
  }
  foreach leaf $leaf_list {
    lassign [tree_middle $leaf] leaf_x leaf_y
    set leaf_net [tree_buffer $leaf_master "clktree_leaf_$leaves" $part_net $leaf_x $leaf_y]
    foreach sink $leaf {
      [lindex $sink 0] connect $leaf_net
    }
    incr leaves
  }
}

# Remove the original clock gates
# Every register now hangs below a clone, which takes the gate's enable and
# test enable.
dict for {name entry} $gates {
  lassign $entry original original_net
  odb::dbInst_destroy $original
  odb::dbNet_destroy $original_net
}
puts "Clock: 16 taps, $group_buffers group buffers, $clones clock gate clones for [dict size $gates] gates, $leaves leaf buffers"

# Hang each macro on the nearest tap
# A buffer beside the macro's clock pins takes the place of the group and leaf
# levels, so that the macro is clocked about one level ahead of the registers
# around it (see doc/plan.rst, Clock trees).
set macro_index 0
dict for {name pins} $macro_pins {
  set inst [$block findInst $name]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set pin_x [expr {$sum_x / [llength $pins]}]
  set pin_y [expr {$sum_y / [llength $pins]}]
  set outward [expr {[$inst getOrient] eq "MY" ? 1.5 : -1.5}]
  set best ""
  dict for {tap entry} $taps {
    lassign $entry tap_net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $tap_net]
    }
  }
  set macro_net [tree_buffer $sram_master "clktree_macro_$macro_index" [lindex $best 1] \
    [expr {$pin_x + $outward * $dbu}] $pin_y]
  foreach iterm $pins {
    $iterm connect $macro_net
  }
  incr macro_index
}

# Route the trunk and the H spaced
# Every net above the taps gets twice the spacing at the default width. At
# twice the width as well, the router left 72 Rect Only markers on these
# nets where the wide M4 and M5 wires met their vias (route4).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach layer [[ord::get_db_tech] getLayers] {
  set layer_rule [$trunk_rule getLayerRule $layer]
  if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth]} {
    utl::error FLW 942 "clock_trunk on [$layer getName] is [$layer_rule getWidth] dbu wide, not the layer's [$layer getWidth]."
  }
}
puts "Clock: [llength $trunk_nets] trunk nets routed with the clock_trunk rule"

# Balance the levels by cell size
# Each cell of a level takes the size of its own family and flavour that
# brings the mean arrival at its loads closest to the level's target. The
# target is the latest arrival that the level reaches with every cell at its
# fastest size, so heavy branches keep their strongest cell and light ones
# take slower sizes. Levels go from the taps down, so each level also takes
# up what the one above left. The SRAMs' buffers aim at the registers'
# arrival less CLOCK_SRAM_LEAD_PS. A size whose loads see more slew than
# CLOCK_TREE_SLEW_MAX_PS at SS is not taken. Wires are estimated as the
# flow estimates them (flow/place_rc.tcl).
proc tree_sizes {master} {
  if {![regexp {^([A-Z]+)x[0-9a-zA-Z]+?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family suffix]} {
    utl::error FLW 943 "Clock tree cell [$master getName] has no size in its name."
  }
  set sizes [expr {$family eq "ICG" ? $::env(CLOCK_GATE_SIZES) : $::env(CLOCK_BUFFER_SIZES)}]
  set masters {}
  foreach size $sizes {
    set candidate [[ord::get_db] findMaster "${family}x${size}${suffix}"]
    if {$candidate ne "NULL"} {
      lappend masters $candidate
    }
  }
  if {$master ni $masters} {
    lappend masters $master
  }
  return $masters
}

proc tree_loads {inst} {
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  set pins {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Mean arrival and worst slew at a cell's loads
proc tree_measure {pins} {
  set sum 0.0
  set slew 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list [expr {$sum / [llength $pins]}] $slew]
}

# Swap a cell's master and estimate its nets again
# swapMaster drops the parasitics of every net on the cell, and the timer
# then sees those nets without wire.
proc tree_swap {inst master} {
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
}

# Size each cell to the arrival closest to the level's target
proc tree_balance {name insts {target ""}} {
  set before {}
  set trials {}
  foreach inst $insts {
    set master [$inst getMaster]
    set pins [tree_loads $inst]
    lappend before [lindex [tree_measure $pins] 0]
    set rows {}
    foreach candidate [tree_sizes $master] {
      if {$candidate ne $master} {
        tree_swap $inst $candidate
      }
      lassign [tree_measure $pins] arrival slew
      if {$slew <= $::env(CLOCK_TREE_SLEW_MAX_PS) || $candidate eq $master} {
        lappend rows [list $candidate $arrival]
      }
      if {$candidate ne $master} {
        tree_swap $inst $master
      }
    }
    dict set trials $inst $rows
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[lmap rows [dict values $trials] {tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]}]]
  }
  dict for {inst rows} $trials {
    set best [lindex [lsort -real -index 1 [lmap row $rows {list [lindex $row 0] [expr {abs([lindex $row 1] - $target)}]}]] 0 0]
    if {$best ne [$inst getMaster]} {
      tree_swap $inst $best
    }
  }
  set after [lmap inst $insts {lindex [tree_measure [tree_loads $inst]] 0}]
  set sizes {}
  foreach inst $insts {
    dict incr sizes [[$inst getMaster] getName]
  }
  puts [format "Clock balance %-6s %3d cells, arrivals %.1f to %.1f ps before, %.1f to %.1f ps after, target %.1f ps: %s" \
    $name [llength $insts] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $target \
    [join [lmap {master count} $sizes {string cat $master x $count}] " "]]
  return $target
}

set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
set level_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {level pattern} {tap clktree_tap_* part clktree_group_* part *_clone_* leaf clktree_leaf_* macro clktree_macro_*} {
    if {[string match $pattern $name]} {
      dict lappend level_cells $level $inst
      break
    }
  }
}
tree_balance tap [dict get $level_cells tap]
tree_balance part [dict get $level_cells part]
set registers [tree_balance leaf [dict get $level_cells leaf]]
tree_balance macro [dict get $level_cells macro] [expr {$registers - $::env(CLOCK_SRAM_LEAD_PS)}]
unset_propagated_clock [get_clocks clk]

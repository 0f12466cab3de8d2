# Scan enable tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$port eq "NULL"} {
  utl::error FLW 950 "No port $::env(SCAN_ENABLE_PORT)."
}
set root_net [$port getNet]

# Collect the loads behind the port's buffers
# Placement repair buffers the net where it misses a limit, with no plan
# for 10,000 loads spread over the die. Those buffers are removed and the
# loads are driven again from a tree of their own.
set loads {}
set buffers {}
set pending [list $root_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isFixed]} {
      lappend buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend loads $iterm
    }
  }
}
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne $root_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach iterm $loads {
  if {[$iterm getNet] ne $root_net} {
    $iterm disconnect
    $iterm connect $root_net
  }
}

# Drive groups of pins from one buffer each
# Pins are binned on a square grid, and each bin's buffer stands at the
# middle of its pins. Returns the new buffers' inputs with their places.
proc scan_enable_level {items bin master_name level} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set groups {}
  foreach item $items {
    lassign $item x y iterm
    set key [list [expr {int($x / ($bin * $dbu))}] [expr {int($y / ($bin * $dbu))}]]
    dict lappend groups $key $item
  }
  set inputs {}
  set index 0
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach item $members {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    foreach item $members {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts [format "Scan: scan_en level %d, %d %s in %.0f um bins" $level $index $master_name $bin]
  return $inputs
}

# Build the tree from the loads up to the port
# Leaf bins of 12 um hold about 50 scan flops, whose enable pins and wire a
# BUFx4f drives within the slew limit at SS. Each level above takes bins
# four times as wide, and the root stands at the port.
set items {}
foreach iterm $loads {
  set box [[$iterm getInst] getBBox]
  lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set items [scan_enable_level $items 12.0 BUFx4f_ASAP7_75t_L 1]
set items [scan_enable_level $items 48.0 BUFx8_ASAP7_75t_L 2]
set items [scan_enable_level $items 96.0 BUFx16f_ASAP7_75t_L 3]
set items [scan_enable_level $items 1000.0 BUFx16f_ASAP7_75t_L 4]
foreach item $items {
  set iterm [lindex $item 2]
  $iterm connect $root_net
}

# Put the root beside the port
set root [[lindex [lindex $items 0] 2] getInst]
set pin_box [$port getBBox]
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - 2 * [[$root getMaster] getHeight]}]
puts "Scan: scan_en drives [llength $loads] pins through a tree of its own, [llength $buffers] placement buffers removed"

# SRAM clock connection

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset $::env(SRAM_CLOCK_OFFSET)

# Time the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Find every net of a clock tree below a net
# The walk passes buffers and inverters and stops at clock gates, so an SRAM
# keeps its gating domain.
proc sram_tree_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    lappend found $current
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && ![$inst isBlock]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Read the late arrival at an instance pin
proc sram_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# Find the mean clock arrival of the registers that launch into an SRAM
# The fan-in's start points are the registers' clock pins.
proc sram_launch_arrival {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $name ni {clk rclk wclk}} {
      lappend inputs [get_pins "[$inst getName]/$name"]
    }
  }
  set sum 0.0
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    set arrival [get_property $start arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 931 "No register launches into [$inst getName]."
  }
  return [list [expr {$sum / $count}] $count]
}

# Collect each SRAM's clock pins
set macro_pins {}
foreach entry $::cts_macro_clocks {
  lassign $entry inst_name pin net_name
  dict lappend macro_pins $inst_name [list $pin $net_name]
}

# Predict the arrival at an SRAM fed from a net
# The buffer stands at the SRAM's clock pins, whose 25 fF each would make a
# long wire behind the buffer slow (89 ps over 60 um at SS in a trial). The
# long wire lies ahead of it instead, estimated on M5 (19.3 ohm/um,
# 0.172 fF/um) as an Elmore delay. The bias is what the estimate missed by
# on the last try.
proc sram_predict {net buffer_delay pin_x pin_y bias} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set arrival [sram_arrival $driver [[$iterm getMTerm] getName]]
      lassign [$driver getLocation] x y
      set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      return [list [expr {$arrival + $buffer_delay + 0.5 * 0.0193 * 0.172 * $length * $length + $bias}] $length]
    }
  }
  return ""
}

# Choose the feed whose predicted arrival comes nearest the target
proc sram_choose {feeds buffer_delay pin_x pin_y bias target} {
  set choice ""
  foreach net $feeds {
    set prediction [sram_predict $net $buffer_delay $pin_x $pin_y $bias]
    if {$prediction eq ""} {
      continue
    }
    set error [expr {abs([lindex $prediction 0] - $target)}]
    if {$choice eq "" || $error < [lindex $choice 0]} {
      set choice [list $error $net [lindex $prediction 0]]
    }
  }
  return [lrange $choice 1 2]
}

# Feed an SRAM's buffer from a net
proc sram_feed {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# Hang each SRAM on the tree ahead of its launching registers
# Each SRAM gets a buffer of its own beside its clock pins, fed from the net
# of the former clock whose arrival, plus the wire and the buffer, comes
# nearest to the mean arrival of the registers that launch into the SRAM,
# less the offset. The estimate misses by some picoseconds, so the choice is
# made again three times with the measured miss as a bias.
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_DELAY_CELL)]
set tree_nets {}
dict for {inst_name pins} $macro_pins {
  set net_name [lindex [lindex $pins 0] 1]
  dict set tree_nets $inst_name [lrange [sram_tree_nets [$block findNet $net_name]] 1 end]
}
set sram_index 0
set placed {}
dict for {inst_name pins} $macro_pins {
  set inst [$block findInst $inst_name]
  set iterms {}
  set sum_x 0
  set sum_y 0
  foreach entry $pins {
    lassign $entry pin net_name
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend iterms $iterm
    incr sum_x $pin_x
    incr sum_y $pin_y
  }
  set pin_x [expr {$sum_x / [llength $iterms]}]
  set pin_y [expr {$sum_y / [llength $iterms]}]
  lassign [sram_launch_arrival $inst] launch launch_count
  set target [expr {$launch - $offset}]
  set feeds [dict get $tree_nets $inst_name]
  set buffer_delay 25.0

  # Add the buffer and move the pins onto its net
  lassign [sram_choose $feeds $buffer_delay $pin_x $pin_y 0.0 $target] feed prediction
  set name [format "clkbuf_sram_%d" $sram_index]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block [format "clknet_sram_%d" $sram_index]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  sram_feed $buffer $feed
  lappend placed [list $inst $iterms $launch $target $launch_count $buffer $feeds $buffer_delay $pin_x $pin_y 0.0 $prediction $feed]
  incr sram_index
}

# Choose again with the measured miss
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set next {}
  foreach entry $placed {
    lassign $entry inst iterms launch target launch_count buffer feeds buffer_delay pin_x pin_y bias prediction feed
    set arrival [sram_arrival $inst [[[lindex $iterms 0] getMTerm] getName]]
    set bias [expr {$bias + $arrival - $prediction}]
    if {abs($arrival - $target) > 8.0} {
      lassign [sram_choose $feeds $buffer_delay $pin_x $pin_y $bias $target] feed prediction
      sram_feed $buffer $feed
    }
    lappend next [list $inst $iterms $launch $target $launch_count $buffer $feeds $buffer_delay $pin_x $pin_y $bias $prediction $feed]
  }
  set placed $next
}

# Report each SRAM's clock against its launching registers
estimate_parasitics -placement
foreach entry $placed {
  lassign $entry inst iterms launch target launch_count buffer feeds buffer_delay pin_x pin_y bias prediction feed
  set arrival [sram_arrival $inst [[[lindex $iterms 0] getMTerm] getName]]
  puts [format "Clock: %s at %.1f ps, %d launching registers at %.1f ps mean, %.1f ps ahead (offset %.1f), fed from %s" \
    [$inst getName] $arrival $launch_count $launch [expr {$launch - $arrival}] $offset [$feed getName]]
}

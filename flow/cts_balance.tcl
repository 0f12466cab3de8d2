# Clock leaf balancing

set block [ord::get_db_block]
set window $::env(CLOCK_LEAF_WINDOW)
set delay_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_DELAY_CELL)]

# Read the mean late arrival of a leaf net's register clock pins
proc balance_leaf_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Find the port at the root of a clock net
proc balance_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Find every leaf net of the core clock
proc balance_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0 || $driver eq "" || ![regexp {^(BUF|INV|CKINV|ICG)} [[$driver getMaster] getName]]} {
      continue
    }
    if {[balance_root $net] eq "clk"} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Take out the builder's delay buffers
# The builder balances the gate tree against the register tree with chains
# of BUFx24 on its own delay model, which put 50 ps ahead of the latest
# gated branch in route3 and 90 ps ahead of the register tree. Both trees
# are balanced below on the timer's arrivals instead.
set removed 0
foreach inst [$block getInsts] {
  if {![string match *delaybuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "Clock: $removed delay buffers of the tree builder removed"

# Drive the trunk from the clock pin
# The tree's root buffers stand at the middle of the sinks, about 90 um from
# the clk pin on the north edge, and the port's driver took 46 ps with a
# 78 ps slew over that wire at SS in route3. A BUFx24 beside the pin drives
# the trunk instead.
set port [$block findBTerm clk]
set port_net [$port getNet]
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clkbuf_trunk]
set trunk_net [odb::dbNet_create $block clknet_trunk]
$trunk_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk_net
}
[$trunk findITerm A] connect $port_net
[$trunk findITerm Y] connect $trunk_net
set pin_box [$port getBBox]
set core [$block getCoreArea]
$trunk setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMax] - 2 * [[$trunk getMaster] getHeight]}]
$trunk setPlacementStatus PLACED

# Find the clock gate above a leaf net
# Returns the gate's clock pin, or for a leaf that no gate drives the input
# of the register tree's root, below the trunk.
proc balance_branch {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver findITerm CLK]
    }
    set input [$driver findITerm A]
    if {[[$input getNet] getBTerms] ne "" || [[$input getNet] getName] eq "clknet_trunk"} {
      return $input
    }
    set net [$input getNet]
  }
  return ""
}

# Put a chain of delay buffers ahead of a pin
proc balance_delay {pin count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_LEAF_DELAY_CELL)]
  set net [$pin getNet]
  lassign [[$pin getInst] getLocation] x y
  $pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "${name}_$index"]
    set output [odb::dbNet_create $block "${name}_net_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $pin connect $net
}

# Balance the gated branches against the register tree
# Each branch, below a clock gate or the register tree's root, is placed at
# the middle of its earliest and latest leaf. Every branch whose middle comes
# more than a buffer's delay (24 ps) before the latest gets a chain of delay
# buffers ahead of its gate, or ahead of the register tree's root, in two
# rounds.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set branches {}
  foreach net [balance_leaves] {
    set arrival [balance_leaf_arrival $net]
    set pin [balance_branch $net]
    if {$arrival ne "" && $pin ne ""} {
      dict lappend branches $pin $arrival
    }
  }
  set means {}
  dict for {pin values} $branches {
    dict set means $pin [expr {[tcl::mathfunc::max {*}$values] / 2.0 + [tcl::mathfunc::min {*}$values] / 2.0}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set step 24.0
  set chains 0
  set added 0
  dict for {pin mean} $means {
    set count [expr {int(($latest - $mean) / $step)}]
    if {$count > 0} {
      balance_delay $pin $count "clkbuf_branch_${round}_$chains"
      incr chains
      incr added $count
    }
  }
  puts [format "Clock: branch round %d, %d branches, latest at %.1f ps, %d delay buffers ahead of %d branches" \
    $round [dict size $means] $latest $added $chains]
}

# Delay the early leaves of the core clock
# The tree builder leaves the registers of clk spread over about 60 ps, and
# an SRAM clocked ahead of its launching registers then widens the skew
# further. Each leaf whose registers arrive more than the window before the
# latest leaf gets a delay buffer between its driver and its registers, in
# two rounds, so that the registers fall inside the window.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach net [balance_leaves] {
    set arrival [balance_leaf_arrival $net]
    if {$arrival ne ""} {
      lappend arrivals [list $net $arrival]
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 1}]]
  set delayed 0
  foreach entry $arrivals {
    lassign $entry net arrival
    if {$arrival >= $latest - $window} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set name "clkbuf_balance_${round}_$delayed"
    set buffer [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block "clknet_balance_${round}_$delayed"]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr delayed
  }
  puts [format "Clock: balance round %d, clk leaves %.1f to %.1f ps, %d of %d leaves delayed (window %.0f ps)" \
    $round $earliest $latest $delayed [llength $arrivals] $window]
}

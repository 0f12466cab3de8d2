# Timing repair after the clock tree

set block [ord::get_db_block]

# Find the leaf nets below a clock net
# The walk passes clock buffers and inverters but stops at clock gates, so an
# SRAM stays in its own gating domain. A leaf net drives at least one flop.
proc cts_leaf_nets { net } {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set leaf 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master] && ![$inst isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![string match ICG* $master]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Give each SRAM a clock buffer of its own
# The buffer stands beside the clock pins and is fed from the net that drives
# the nearest leaf buffer of the former clock, so the SRAM is clocked at about
# the level of its flops. Hanging the pins on a leaf net instead put up to
# 70 um of wire on it, and the SRAMs came 20 to 90 ps after their flops. The
# feed can still lie tens of microns away, which leaves them up to 50 ps late.
set dbu [$block getDbUnitsPerMicron]
set macro_pins {}
foreach entry $::cts_macro_clocks {
  lassign $entry inst_name pin net_name
  dict lappend macro_pins $inst_name [list $pin $net_name]
}
set sram_index 0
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

  # Find the nearest leaf buffer of the former clock
  set best ""
  foreach leaf [cts_leaf_nets [$block findNet $net_name]] {
    foreach candidate [$leaf getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set driver [$candidate getInst]
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $driver]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 930 "No leaf buffer of $net_name found for $inst_name."
  }
  lassign $best distance leaf_buffer
  set parent [[$leaf_buffer findITerm A] getNet]

  # Add the buffer and move the pins onto its net
  set name [format "clkbuf_sram_%d" $sram_index]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block [format "clknet_sram_%d" $sram_index]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr sram_index
  puts [format "Clock: %s on %s from %s, leaf buffer %.1f um away" $inst_name $name \
    [$parent getName] [expr {$distance / double($dbu)}]]
}

# Time with the built tree
# The port budgets count from the mean arrival of the tree, so the SDC is read
# again. SDC_FILE is unset in this stage.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper

# Legalize with the fence in place
# The legalization hook builds the fence again and moves its cells in. Its
# ORFS variable is unset in this stage, so it is sourced by path.
source [file join [file dirname $::env(FENCE_TCL)] place_legalize.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

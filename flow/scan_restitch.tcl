# Scan chain order by clock leaf

set block [ord::get_db_block]

# Trace a net back through buffers to its source
# Returns the flop whose QN drives it, or the net itself when the trace ends
# at a port or any other cell.
proc restitch_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list port $net]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![string match BUF* $master]} {
      return [list other $net]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list other $net]
}

# Rebuild the chains from their connections
# Each scan flop's SI is traced back to the flop or port that feeds it, and
# each scan output port back to the last flop of its chain.
set next {}
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  lassign [restitch_source [$si getNet]] kind source
  if {$kind eq "flop"} {
    dict set next [$source getName] $inst
  } else {
    lappend heads [list $inst [$si getNet]]
  }
}
set chains {}
foreach head $heads {
  lassign $head first input_net
  set order [list $first]
  while {[dict exists $next [[lindex $order end] getName]]} {
    lappend order [dict get $next [[lindex $order end] getName]]
  }
  lappend chains [list $input_net $order]
}

# Find the buffer that drives each scan output
set tails {}
foreach bterm [$block getBTerms] {
  if {![string match "$::env(SCAN_OUT_PORT)*" [$bterm getName]]} {
    continue
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::error FLW 940 "[$bterm getName] is not driven by a buffer."
  }
  lassign [restitch_source [[$driver findITerm A] getNet]] kind last
  if {$kind ne "flop"} {
    utl::error FLW 941 "[$bterm getName] does not trace back to a scan flop."
  }
  dict set tails [$last getName] $driver
}

# Order each chain by clock leaf
# A Q-to-SI wire between registers under different leaf buffers sees the
# whole skew between them, and hold repair pays for it in buffers. The
# registers under one leaf are made neighbours: each leaf group takes the
# mean position of its members in the placed order, and the groups follow
# one another in that order, which keeps the chain's path across the die.
set before 0
set after 0
set rewired 0
foreach chain $chains {
  lassign $chain input_net order
  set last [lindex $order end]
  if {![dict exists $tails [$last getName]]} {
    utl::error FLW 942 "The chain from [[lindex $order 0] getName] ends on no scan output."
  }
  set output_buffer [dict get $tails [$last getName]]
  set positions {}
  set index 0
  set previous ""
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend positions $leaf $index
    if {$previous ne "" && $leaf ne $previous} {
      incr before
    }
    set previous $leaf
    incr index
  }
  set ranked {}
  dict for {leaf members} $positions {
    set sum 0
    foreach member $members {
      incr sum $member
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
  }
  set new_order {}
  foreach group [lsort -real -index 0 $ranked] {
    foreach member [lindex $group 1] {
      lappend new_order [lindex $order $member]
    }
  }
  incr after [expr {[dict size $positions] - 1}]

  # Connect the new order
  # Each SI pin takes the QN net of its new predecessor directly. Buffers
  # that served the old order and now drive nothing are removed below.
  set previous_net $input_net
  foreach inst $new_order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous_net} {
      $si disconnect
      $si connect $previous_net
      incr rewired
    }
    set previous_net [[$inst findITerm QN] getNet]
  }
  set output_input [$output_buffer findITerm A]
  if {[$output_input getNet] ne $previous_net} {
    $output_input disconnect
    $output_input connect $previous_net
  }
}

# Remove buffers left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed] || [string match clkload* [$inst getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL" || [$input_net getSigType] eq "CLOCK"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}
puts "Scan: [llength $chains] chains ordered by clock leaf, $before leaf changes along the chains before and $after after, $rewired SI pins rewired, $removed buffers removed"
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  utl::error FLW 943 "[llength $chains] scan chains found, $::env(SCAN_CHAINS) expected."
}

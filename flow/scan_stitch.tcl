# Scan chain stitching

# Find the design and the scan buffer
# ORFS sources hooks inside a procedure, so shared names are global.
set block [ord::get_db_block]
set ::scan_block $block
set ::scan_buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
if { $::scan_buffer_master == "NULL" } {
  utl::error FLW 910 "Scan buffer $::env(SCAN_BUFFER) not found."
}
set chain_count $::env(SCAN_CHAINS)

# Find the clock port behind a clock net
# The trace passes buffers, inverters and clock gates back to a port.
proc scan_clock_source { net } {
  upvar #0 scan_clock_of_net scan_clock_of_net
  set start $net
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [info exists scan_clock_of_net($net)] } {
      set scan_clock_of_net($start) $scan_clock_of_net($net)
      return $scan_clock_of_net($net)
    }
    if { [llength [$net getBTerms]] > 0 } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "INPUT" } {
          set scan_clock_of_net($start) [$bterm getName]
          return [$bterm getName]
        }
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Place a new buffer next to a point
proc scan_add_buffer { name input_net output_net x y } {
  set buffer [odb::dbInst_create $::scan_block $::scan_buffer_master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Find the centre of an instance or a port
proc scan_point { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Group scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [scan_clock_source [[$inst findITerm CLK] getNet]]
  if { $clock == "" } {
    utl::error FLW 911 "Scan flop [$inst getName] has no clock from a port."
  }
  dict lappend domains $clock $inst
}
set flop_count 0
dict for {clock flops} $domains {
  incr flop_count [llength $flops]
  puts "Scan: [llength $flops] flops on $clock"
}
if { $flop_count == 0 } {
  utl::error FLW 912 "No scan flop to stitch."
}

# Share the chains between domains by flop count
# Each domain gets at least one chain, and the rest go by largest remainder.
set shares {}
set assigned 0
dict for {clock flops} $domains {
  set exact [expr { double($chain_count) * [llength $flops] / $flop_count }]
  set chains [expr { max(1, int($exact)) }]
  dict set shares $clock $chains
  dict set remainders $clock [expr { $exact - int($exact) }]
  incr assigned $chains
}
while { $assigned != $chain_count } {
  set best ""
  dict for {clock remainder} $remainders {
    if { $assigned < $chain_count } {
      if { $best == "" || $remainder > [dict get $remainders $best] } {
        set best $clock
      }
    } elseif { [dict get $shares $clock] > 1 } {
      if { $best == "" || $remainder < [dict get $remainders $best] } {
        set best $clock
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 913 "Cannot share $chain_count chains among [dict size $domains] clock domains."
  }
  if { $assigned < $chain_count } {
    dict incr shares $best
    incr assigned
  } else {
    dict incr shares $best -1
    incr assigned -1
  }
  dict set remainders $best 0.0
}

# Order each chain by placement
# Each domain is cut into vertical strips of equal flop count. A chain runs
# down the left half of its strip and back up the right half, so that both
# of its ends lie near the north edge, where the scan ports are.
set chains {}
dict for {clock flops} $domains {
  set strips [dict get $shares $clock]
  set by_x {}
  foreach inst $flops {
    lassign [scan_point $inst] x y
    lappend by_x [list $x $y $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set first [expr { $strip * $total / $strips }]
    set last [expr { ($strip + 1) * $total / $strips - 1 }]
    set members [lrange $by_x $first $last]
    set half [expr { [llength $members] / 2 }]
    set down [lsort -integer -decreasing -index 1 [lrange $members 0 [expr { $half - 1 }]]]
    set up [lsort -integer -increasing -index 1 [lrange $members $half end]]
    set order {}
    foreach item [concat $down $up] {
      lappend order [lindex $item 2]
    }
    lappend chains [list $clock [lindex [lindex $members 0] 0] $order]
  }
}

# Number the chains
# Chains of the largest domain come first, from west to east, and the other
# domains follow, so that the fabric chain takes the last port pair.
set ranked {}
dict for {clock flops} $domains {
  lappend ranked [list $clock [llength $flops]]
}
set rank 0
foreach entry [lsort -integer -decreasing -index 1 $ranked] {
  dict set domain_rank [lindex $entry 0] $rank
  incr rank
}
set numbered {}
foreach chain $chains {
  lappend numbered [list [dict get $domain_rank [lindex $chain 0]] {*}$chain]
}
set chains {}
foreach chain [lsort -integer -index 0 [lsort -integer -index 2 $numbered]] {
  lappend chains [lrange $chain 1 end]
}

# Match chains to port pairs by index
set ports {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 914 "Scan port pair $index not found."
  }
  lappend ports [list $index [lindex [scan_point $scan_in] 0] $scan_in $scan_out]
}

# Stitch each chain
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s %10s %-9s  %s" chain clock flops "wire (um)" output "first ... last"]
set dbu [$block getDbUnitsPerMicron]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lindex $chains $chain] clock strip_x order
  lassign [lindex $ports $chain] index port_x scan_in scan_out

  # Reach past any input buffer on the port
  set input_net [$scan_in getNet]
  while { 1 } {
    set loads [$input_net getITerms]
    if { [llength $loads] != 1 } {
      break
    }
    set load_inst [[lindex $loads 0] getInst]
    if { ![regexp {^BUF} [[$load_inst getMaster] getName]] } {
      break
    }
    set input_net [[$load_inst findITerm Y] getNet]
  }
  if { $input_net == [$scan_in getNet] } {
    set new_net [odb::dbNet_create $block "scan_in_buffered_$index"]
    lassign [scan_point $scan_in] x y
    scan_add_buffer "scan_in_buffer_$index" $input_net $new_net $x $y
    set input_net $new_net
  }

  # Link the flops
  set previous_net $input_net
  set wire 0
  set previous_point [scan_point $scan_in]
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "scan_chain_${index}_[llength $order]_[$inst getId]"]
    }
    set previous_net [$output getNet]
    set point [scan_point $inst]
    set wire [expr { $wire + abs([lindex $point 0] - [lindex $previous_point 0]) + abs([lindex $point 1] - [lindex $previous_point 1]) }]
    set previous_point $point
  }

  # Drive the scan output from the last flop
  # The RTL ties each scan output low. A port buffer, if one is there, takes
  # the last flop in place of the tie cell. Otherwise a new buffer drives it.
  set output_net [$scan_out getNet]
  set driver ""
  foreach iterm [$output_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  set tie ""
  if { $driver != "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous_net
    if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  } else {
    if { [llength [$output_net getITerms]] > 1 } {
      utl::error FLW 916 "[$scan_out getName] shares its net with other loads."
    }
    if { $driver != "" } {
      set tie [$driver getInst]
      $driver disconnect
    }
    lassign [scan_point $scan_out] x y
    scan_add_buffer "scan_out_buffer_$index" $previous_net $output_net $x $y
  }

  # Remove the tie cell
  if { $tie != "" } {
    if { ![string match TIE* [[$tie getMaster] getName]] } {
      utl::error FLW 915 "[$scan_out getName] is driven by [$tie getName], not by a tie cell."
    }
    odb::dbInst_destroy $tie
  }

  # Record the chain
  # SDFH flops have QN only, so each stage inverts the shifted bit.
  set wire [expr { $wire + abs([lindex [scan_point $scan_out] 0] - [lindex $previous_point 0]) + abs([lindex [scan_point $scan_out] 1] - [lindex $previous_point 1]) }]
  set polarity [expr { [llength $order] % 2 ? "inverted" : "true" }]
  puts $report [format "%-6d %-6s %7d %10.0f %-9s  %s ... %s" $index $clock [llength $order] [expr { double($wire) / $dbu }] $polarity [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $order_file "chain $index clock $clock length [llength $order] output $polarity"
  foreach inst $order {
    puts $order_file "  [$inst getName]"
  }
}
close $report
close $order_file

# Show the chains in the log
set file [open $::env(REPORTS_DIR)/scan_chains.rpt r]
puts [read $file]
close $file

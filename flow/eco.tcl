# Timing and slew ECO with buffers on the swapped design

# Start from the swapped design
# eco_swap.tcl hands its violations to this repair only with ECO_BUFFERS set
# to 1. Setup and hold are repaired with buffers and sizing, only the new and
# resized cells are legalized, and the nets of new, moved or resized cells
# are routed globally again for eco_route.tcl. Clock cells are left as they
# are: the clock pin slew passed sign-off on route4.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Time with the swapped design's parasitics at both corners
# Nets that the repair changes keep their old parasitics and new nets have
# none, so the figures after repair are estimates until the extraction at
# the end.
source $::env(ECO_LIB_TCL)
eco_read_spef swap

# Note every cell and its place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Route on the layers and with the reserves of the routing stage
remove_fillers
source [file join [file dirname $::env(FENCE_TCL)] route_prepare.tcl]
global_route -start_incremental

# Keep the delay cells for hold repair
# The flow's slew repair does not run here. With the SPEF read, the repair
# sees the nets that it adds without wires: it drove 46 um wires with BUFx2
# and took HB1xp67 as a wire buffer, which left slews of 0.8 to 1.0 ns once
# routed, and a placement estimate under the SPEF stops it with EST-0104
# (runs/route3_eco.rst). The nets over a limit are split by eco_split_nets
# (flow/eco_lib.tcl) instead, with one named buffer half-way along.
set delay_cells [get_lib_cells HB*]
set_dont_use $delay_cells

# Repair setup, then hold
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Split the nets over a slew or capacitance limit
set report $::env(REPORTS_DIR)/eco_split.rpt
set stream [open $report w]
set split [eco_split_nets $::env(ECO_SPLIT_BUFFER) $stream]
close $stream
puts "ECO: $split nets split, every net over a limit is listed in $report"

eco_report repaired
source [file join [file dirname $::env(FENCE_TCL)] place_legalize.tcl]

# Legalize only the new and resized cells
# Every other cell is locked around the detailed placement and free again
# after it, so that no routed cell moves to make room. This stage's former
# clock step moved nine H-tree tap buffers on a copy of route4's globally
# routed design; that step is gone, and the lock keeps the placer from doing
# the same.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
    && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute the nets of every new, moved or resized cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set stream [open $::env(REPORTS_DIR)/eco_touched_nets.rpt w]
dict for {name net} $touched {
  puts $stream $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $stream
puts "ECO: [dict size $touched] nets to route again, listed in $::env(REPORTS_DIR)/eco_touched_nets.rpt"
global_route -end_incremental

# Write the repaired design for the router
orfs_write_db $::env(RESULTS_DIR)/7_2_eco_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_2_eco_repaired.sdc

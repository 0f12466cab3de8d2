# Timing ECO by cell swaps on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Add the masters of the flavours that the flow left out
# The flow's database holds LVT and SLVT, and the ECO stage loads RVT too.
foreach lef $::env(ADDITIONAL_LEFS) {
  if { [[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL" } {
    read_lef -library $lef
  }
}

# Time with the extracted parasitics at both corners
source $::env(ECO_LIB_TCL)
eco_read_spef before
set before [eco_report before]
eco_save_figures $before before
puts "ECO SLVT share before: [eco_count_slvt]"

# Recover leakage before the setup and hold swaps
# Cells with room move to RVT (flow/eco_recover.tcl), so that the swaps
# after it start from the slower cells and no path is left under a margin.
set report $::env(REPORTS_DIR)/eco_recover.rpt
set stream [open $report w]
set recovered [eco_recover $stream]
close $stream
puts "ECO: every recovery round is listed in $report"

# Swap for setup, then for hold
# Each swap takes a master of the same function and footprint, mostly the
# same cell in another threshold flavour, so every wire stays as routed and
# the SPEF stays exact. Resized loads and moved clock leaves sent earlier
# runs back to the router, and each of them left the layout worse
# (runs/route3_eco.rst).
set report $::env(REPORTS_DIR)/eco_swaps.rpt
set stream [open $report w]
set columns "%-5s %-22s %-22s %9s %9s %9s %9s  %-7s %s"
puts $stream [format $columns step from to setup setup hold hold result instance]
puts $stream [format $columns "" "" "" before after before after "" ""]
puts $stream "result: kept, no gain (under ECO_SWAP_GAIN), hold or setup (refused for that check),\
  share (refused at the SLVT limit)"
set setup_swaps [eco_swap_paths setup $stream]
set hold_swaps [eco_swap_paths hold $stream]
set summary "ECO swaps: $recovered to RVT, $setup_swaps for setup, $hold_swaps for hold, SLVT share [eco_count_slvt]\
  (limit $::env(ECO_SLVT_SHARE)%)"
puts $stream $summary
close $stream
puts $summary
puts "ECO: every trial is listed in $report"

# Write the swapped design for the final steps
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Report the result on a fresh extraction
eco_extract swap
eco_read_spef swap
set after [eco_report swapped]
eco_compare $before $after "ECO figures: before on eco_before.spef, after the swaps on eco_swap.spef"

# Ask for the buffer repair where violations remain
# Hold counts as a violation under the ECO's hold margin, which is the
# margin that the buffer repair brings it to.
# The buffer repair in eco.tcl reroutes the nets that it touches, so it runs
# only with ECO_BUFFERS set to 1.
dict with after {
  set violations [expr { $setup < 0 || $hold < $::env(ECO_HOLD_MARGIN) || $slew > 0 }]
}
if { !$violations } {
  puts "ECO: no violation left after the swaps"
} elseif { $::env(ECO_BUFFERS) } {
  puts "ECO: violations left after the swaps, so the buffer repair and routing follow"
  close [open $::env(RESULTS_DIR)/eco_repair w]
} else {
  puts "ECO: violations left after the swaps, and ECO_BUFFERS is 0, so the swapped design is the result"
}

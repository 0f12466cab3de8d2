# Clock tree preparation

# Estimate clock wires on the tree's layers
source $::env(LAYER_PARASITICS_FILE)

# Build the scan enable tree and place the clock gates
# Both move cells, and the gates' legalization places the tree's buffers.
source $::env(SCAN_ENABLE_TREE_TCL)
source $::env(CLOCK_GATES_TCL)

# Take the SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops beside them. The pins are hung on the register tree once
# it is built.
set ::cts_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::cts_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock: [llength $::cts_macro_clocks] SRAM clock pins taken off the tree"

source $::env(FENCE_RELEASE_TCL)

# Sabah-LSU flow constraints

# Find the shared files
# Synthesis reads a copy of this file in its results folder, where SDC_FILE
# still names the original.
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir sabah_lsu_clocks.tcl]]} {
  set constraints_dir [file dirname $::env(SDC_FILE)]
}

# Set the clock periods
set clk_period 1000
set hclk_period 2500

# Set the port budgets
# scan_en is static in functional operation, so it takes no budget here. Its
# tree then keeps the 500 ps between the nearest clk and hclk edges to reach
# the hclk flops.
set issue_budget 400
set writeback_budget 450
set l1_budget 500
set ahb_budget 1375
set scan_budget 400
set scan_enable_budget 0

# Define the clocks
source [file join $constraints_dir sabah_lsu_clocks.tcl]

# Constrain the ports
# scan_en is left free, so both inputs of every scan multiplexer are timed and
# the shift paths get hold repair too.
source [file join $constraints_dir sabah_lsu_ports.tcl]

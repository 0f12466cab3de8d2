# Sabah-LSU functional mode

# Find the shared files
set constraints_dir [file dirname [info script]]

# Set the clock periods
set clk_period 1000
set hclk_period 2500

# Set the port budgets
set issue_budget 400
set writeback_budget 450
set l1_budget 500
set ahb_budget 1375
set scan_budget 400
set scan_enable_budget 400

# Define the clocks
source [file join $constraints_dir sabah_lsu_clocks.tcl]

# Hold scan off
# scan_en is 0 in functional operation, so every flop takes its data input and
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Constrain the ports
source [file join $constraints_dir sabah_lsu_ports.tcl]

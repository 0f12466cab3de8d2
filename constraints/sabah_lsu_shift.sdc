# Sabah-LSU scan shift mode

# Find the shared files
set constraints_dir [file dirname [info script]]

# Set the clock periods
# Both clocks shift at 100 MHz from one tester clock.
set clk_period 10000
set hclk_period 10000

# Set the port budgets
# The tester drives and strobes every pin 4 ns from the clock edge in shift.
set issue_budget 4000
set writeback_budget 4000
set l1_budget 4000
set ahb_budget 4000
set scan_budget 4000
set scan_enable_budget 4000

# Define the clocks
source [file join $constraints_dir sabah_lsu_clocks.tcl]

# Hold scan on
# scan_en is 1 for the whole of shift, so every scan flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Constrain the ports
source [file join $constraints_dir sabah_lsu_ports.tcl]

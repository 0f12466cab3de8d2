# Global route repair

# Repair on global-route parasitics with the fence in place
# The flow's own repair legalizes without the fence's hook, so new staging
# cells stayed where repair put them, outside the region. Here each repair is
# followed by the fence's legalization, which moves the unit's new cells
# into the region before the detailed placer runs.
set legalize [file join [file dirname $::env(FENCE_TCL)] place_legalize.tcl]
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Count the port budgets from the routed tree
# The SDC written after the clock tree keeps the register that stood at the
# mean arrival then. On global-route parasitics another one does, and at FF
# the two differed by 8 ps in route2, which sign-off found on the input port
# paths. Reading the SDC again anchors the budgets as sign-off will.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(TREE_SDC)
report_worst_slack -max
report_worst_slack -min

# Repair slew, capacitance and fanout
repair_design_helper
global_route -start_incremental
source $legalize
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup and hold
# Sign-off's hold slack at FF came out up to 9 ps below the flow's on
# global-route parasitics at endpoints launched by flops, and 18 ps at ports
# with the old anchor (runs/route2_hold_buffers.rst).
estimate_parasitics -global_routing
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
repair_timing_helper
global_route -start_incremental
source $legalize
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Build the fence again and check it
source $::env(FENCE_TCL)
check_placement -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

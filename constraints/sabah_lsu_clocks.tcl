# Sabah-LSU clocks

# Define the core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Define the fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Add jitter and skew margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further
# The SRAM macros have only a typical view, so their delays are derated by
# 10% to cover the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Bound crossings to one functional core period
set crossing_bound 1000

# Find the crossing registers on the core side
set core_crossings [get_cells {
  u_config/u_cfg_request_sync/stage1_q*
  u_config/u_snapshot_request_sync/stage1_q*
  u_config/cfg_enable*
  u_config/cfg_reuse*
  u_config/counter_clear_q*
}]

# Find the crossing registers on the fabric side
set fabric_crossings [get_cells {
  u_config/u_cfg_ack_sync/stage1_q*
  u_config/u_snapshot_ack_sync/stage1_q*
  u_config/u_in_reset_sync/stage1_q*
  u_config/u_idle_sync/stage1_q*
  u_config/u_cfg_valid_sync/stage1_q*
  u_config/snapshot_q*
}]

# Bound the crossings from hclk to clk
# The clocks are asynchronous and meet only at these registers, which are
# synchronizer first stages or registers loaded on a synchronized request or
# acknowledge. Their delay is bounded so that held data settles before the
# handshake that qualifies it is seen, and the hold check, which has no
# meaning between unrelated edges, is dropped.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $core_crossings
set_false_path -hold -from [get_clocks hclk] -to $core_crossings

# Bound the crossings from clk to hclk
# These are the same kind of registers on the fabric side. Any other path
# between the two clocks stays timed as synchronous, so an unplanned crossing
# is not hidden.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $fabric_crossings
set_false_path -hold -from [get_clocks clk] -to $fabric_crossings

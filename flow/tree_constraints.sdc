# Sabah-LSU flow constraints with the built tree

# Bound scan_en to the fabric registers
# scan_en is static in functional operation, and shift is timed in its own
# mode at 100 MHz. The flow's SDC counts scan_en from the mean arrival of clk,
# so with the tree built its path to an hclk register has only the 500 ps
# between the nearest clk and hclk edges less the difference of the two
# trees' latencies (about 290 ps), which repair spent 35 buffers on and still
# missed by 62 ps in route3. Hold repair then took that miss as the worst
# slack that it could leave on other paths. The path is bounded like a
# crossing instead, and its hold check, which sign-off makes only between
# edges of one clock, is dropped.
set scan_enable_bound 1000
set fabric_registers [all_registers -clock hclk]
set_max_delay $scan_enable_bound -ignore_clock_latency -from [get_ports scan_en] -to $fabric_registers
set_false_path -hold -from [get_ports scan_en] -to $fabric_registers

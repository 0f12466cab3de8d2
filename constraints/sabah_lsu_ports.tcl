# Sabah-LSU ports

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Budget the issue port (west edge)
set issue_inputs [get_ports -filter "direction == input" iss_*]
set issue_outputs [get_ports -filter "direction == output" iss_*]
set_input_delay {*}$core -max $issue_budget $issue_inputs
set_input_delay {*}$core -min 0 $issue_inputs
set_output_delay {*}$core -max $issue_budget $issue_outputs
set_output_delay {*}$core -min 0 $issue_outputs

# Budget the writeback port (east edge)
set writeback_inputs [get_ports -filter "direction == input" wb_*]
set writeback_outputs [get_ports -filter "direction == output" wb_*]
set_input_delay {*}$core -max $writeback_budget $writeback_inputs
set_input_delay {*}$core -min 0 $writeback_inputs
set_output_delay {*}$core -max $writeback_budget $writeback_outputs
set_output_delay {*}$core -min 0 $writeback_outputs

# Budget the L1 request and response ports (south edge)
set l1_inputs [get_ports -filter "direction == input" l1_*]
set l1_outputs [get_ports -filter "direction == output" l1_*]
set_input_delay {*}$core -max $l1_budget $l1_inputs
set_input_delay {*}$core -min 0 $l1_inputs
set_output_delay {*}$core -max $l1_budget $l1_outputs
set_output_delay {*}$core -min 0 $l1_outputs

# Budget the AHB-Lite slave and its bus reset (north edge)
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Bound the core reset (north edge)
# rst_n is asynchronous to clk and feeds only the two-flop reset synchronizer.
# Its delay is bounded like a crossing instead of timed against a clock edge,
# and it has no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Budget the scan enable (north edge)
set_input_delay {*}$core -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Budget the scan chains (north edge)
# Each chain holds the flops of one clock, and stitching decides which pair of
# ports serves the hclk chain. Each pair therefore takes the clock of the flop
# that drives its output, and a pair that is not stitched yet counts on clk.
foreach scan_input [get_ports scan_in*] {
  set scan_output [get_ports [string map {scan_in scan_out} [get_full_name $scan_input]]]
  set clock $core
  foreach start [get_fanin -to $scan_output -startpoints_only -flat] {
    foreach found [get_property $start clocks] {
      if {[get_name $found] eq "hclk"} {
        set clock $fabric
      }
    }
  }
  set_input_delay {*}$clock -max $scan_budget $scan_input
  set_input_delay {*}$clock -min 0 $scan_input
  set_output_delay {*}$clock -max $scan_budget $scan_output
  set_output_delay {*}$clock -min 0 $scan_output
}

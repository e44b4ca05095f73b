# The reset pins are asynchronous. Each one enters a two-flop synchronizer in
# each clock domain, whose first stage must settle within one core cycle
# wherever the clock tree puts its edge. No hold check applies to a pin that may change at any time.
set reset_pins [get_ports {rst_n cfg_rst_n}]
set reset_stages [get_cells -hierarchical *stage1_n*]
set_max_delay $clk_period -ignore_clock_latency -from $reset_pins -to $reset_stages
set_false_path -hold -from $reset_pins -to $reset_stages

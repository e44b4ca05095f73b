# CLOCKS
# Both clocks shift at 100 MHz from the same tester edge.
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

set setup_uncertainty 27
set hold_uncertainty 8
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# TEST PINS
# Shift holds scan enable and test mode high and both resets released, so
# the chains are the only paths that change.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port has half the shift period outside the block. Chain 0 and the
# AXI4-Lite ports belong to cfg_clk, every other port to clk.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set cfg_side [at_mean_arrival cfg_clk]

set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set cfg_inputs [get_ports -filter "direction == input" {s_axil_* scan_in[0]}]
set cfg_outputs [get_ports -filter "direction == output" {s_axil_* scan_out[0]}]
set core_inputs [get_ports -filter "direction == input" [concat {ms_* rp_* m_axi_* scan_en test_mode rst_n cfg_rst_n} $core_scan_in]]
set core_outputs [get_ports -filter "direction == output" [concat {ms_* rp_* m_axi_*} $core_scan_out]]

set_input_delay {*}$core_side -max 5000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 5000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs
set_input_delay {*}$cfg_side -max 5000 $cfg_inputs
set_input_delay {*}$cfg_side -min 0 $cfg_inputs
set_output_delay {*}$cfg_side -max 5000 $cfg_outputs
set_output_delay {*}$cfg_side -min 0 $cfg_outputs

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they take 10% each way.
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

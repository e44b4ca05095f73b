# CLOCKS
set clk_period 900.9

create_clock -name clk -period $clk_period [get_ports clk]

# cfg_clk is clk divided by two at the GPU top, with every rising edge on a
# rising edge of clk. It is created from the same variable so that transfers
# between the two clocks keep exactly one clk period.
create_clock -name cfg_clk -period [expr {2 * $clk_period}] [get_ports cfg_clk]

set setup_uncertainty 27
set hold_uncertainty 8
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# TEST PINS
# Scan enable and test mode are static and low in functional mode. The layout
# flow sets flow_test_pins_free and leaves them live, so that the scan enable
# gets a buffer tree and the shift paths get hold repair in the same session.
if {![info exists ::flow_test_pins_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set cfg_side [at_mean_arrival cfg_clk]

# meshlet stream, west
set_input_delay {*}$core_side -max 315 [get_ports {ms_valid ms_data[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {ms_valid ms_data[*]}]
set_output_delay {*}$core_side -max 315 [get_ports ms_ready]
set_output_delay {*}$core_side -min 0 [get_ports ms_ready]

# replay, east
set replay_inputs [get_ports -filter "direction == input" rp_*]
set replay_outputs [get_ports -filter "direction == output" rp_*]
set_input_delay {*}$core_side -max 405 $replay_inputs
set_input_delay {*}$core_side -min 0 $replay_inputs
set_output_delay {*}$core_side -max 405 $replay_outputs
set_output_delay {*}$core_side -min 0 $replay_outputs

# AXI4 master, north
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_side -max 495 $axi_inputs
set_input_delay {*}$core_side -min 0 $axi_inputs
set_output_delay {*}$core_side -max 495 $axi_outputs
set_output_delay {*}$core_side -min 0 $axi_outputs

# AXI4-Lite slave, south
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg_side -max 900 $axil_inputs
set_input_delay {*}$cfg_side -min 0 $axil_inputs
set_output_delay {*}$cfg_side -max 900 $axil_outputs
set_output_delay {*}$cfg_side -min 0 $axil_outputs

# test, south
set_input_delay {*}$core_side -max 450 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core_side -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[*]}]

# RESETS
source [file join [file dirname [info script]] resets.sdc]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they take 10% each way.
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

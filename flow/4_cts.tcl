source [file join [file dirname [info script]] config.tcl]

read_timing_views
read_db $::env(IN_DB)
read_constraints
set_thread_count $::env(THREADS)
set reports $::env(REPORTS)

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, nearly three times what the
# tree's own layers have, which would overbuild the tree. Estimates take M5.
set_wire_rc -clock -layer M5
set trunk_layers M6-M7
set_routing_layers -signal $signal_layers -clock $trunk_layers
# The trunk rule doubles the spacing only. Wider metal on M5 to M7 would need
# cuts as wide as the wire, so the router writes it back at the least width.
create_ndr -name clock_trunk -width *1 -spacing {M5:M7 *2}

# CLOCK TREES
# The far corner of the core lies about 440 um of wire from the clk pin in
# the south-west corner. The tree is held to half the skew target, which
# leaves the rest for routing and extraction. Picked freely, the tree builder
# took small buffers in 8 to 11 levels and reached 410 ps at SS after
# extraction, over the 380 ps target. Strong SLVT buffers and clusters of 24
# sinks take it to about 290 ps, inside the 330 ps budget. The slew at the
# register pins is given. Left to the tree builder, it fell from 37.8 to
# 33.4 ps between two netlists on the same libraries, and the leaves then
# drove 13 to 16 pins, not 24, for 996 buffers against 552. At 45 ps the
# tree takes 433 buffers and 1.1 mW less than at 40 ps, with the registers'
# own power unchanged.
clock_tree_synthesis -max_skew 30 -max_slew 45 -apply_ndr none \
  -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_size 24

# Nets above the leaves carry the trunk and the branches. They run on the
# upper layers with double spacing, so that their delay does not move with
# the neighbours routed later.
set block [ord::get_db_block]
set pending [list [$block findNet clk]]
set trunk_nets 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set below {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { set below {}; break }
    lappend below [[$inst findITerm Y] getNet]
  }
  if {![llength $below]} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_nets
  lappend pending {*}$below
}
puts "clock trunk: $trunk_nets nets at double spacing"

# CONFIGURATION CLOCK ROOT
# cfg_clk is born on a clk edge at the GPU top. Its short tree is delayed at
# the root to the mean clk arrival, so that transfers between the two clocks
# see the same edge on both sides and hold without padding.
proc mean_arrival {clock} {
  set total 0.0
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [mean_arrival clk]
set delay_cell BUFx4_ASAP7_75t_L
set cfg_port_net [get_full_name [get_nets -of_objects [get_ports cfg_clk]]]
set delays 0
set shortfall [expr {$core_mean - [mean_arrival cfg_clk]}]
set step $shortfall
while {$delays < 24 && $shortfall > $step / 2} {
  insert_buffer -buffer_cell $delay_cell -net $cfg_port_net -buffer_name cfg_clk_delay -net_name cfg_clk_delayed
  estimate_parasitics -placement
  set step [expr {$shortfall - ($core_mean - [mean_arrival cfg_clk])}]
  set shortfall [expr {$shortfall - $step}]
  incr delays
}
puts [format "cfg_clk root: %d delay buffers, mean arrival %.1f ps against clk %.1f ps" \
  $delays [mean_arrival cfg_clk] $core_mean]

source [file join [file dirname [info script]] scan_restitch.tcl]

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from a register at the mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

with_output_to_variable tree_report { report_clock_latency }
set report [open $reports/4_cts_clock.rpt w]
puts $report $tree_report
close $report

# TIMING REPAIR
# The SRAM inputs need 50 ps of hold against a typical-only model, so their
# clock pins carry extra hold uncertainty while the repair runs. The margin
# is the flow's alone and is taken off again before the reports.
set sram_hold_margin 15
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [get_cells [$inst getName]]
  foreach pin [get_pins -of_objects $cell] {
    set port [lindex [get_lib_pins */[get_property $cell ref_name]/[get_property $pin lib_pin_name]] 0]
    if {[get_property $port is_clock]} { lappend sram_clock_pins $pin }
  }
}
set_clock_uncertainty -hold [expr {8 + $sram_hold_margin}] $sram_clock_pins

# The repair adds its own allowance for the wires to come, 1 to 1.5% of the
# period, so it takes no margin of its own. Cells on paths with slack beyond
# that are then taken down in size and threshold before hold is padded.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -recover_power 100 -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# REPORTS
set_clock_uncertainty -hold 8 $sram_clock_pins
estimate_parasitics -placement
set summary [open $reports/4_cts.summary w]
foreach corner $corners {
  foreach side {max min} check {setup hold} {
    puts $summary [format "%s_%s_wns_ps %.1f" $corner $check [worst_slack -$side -scene $corner]]
    puts $summary [format "%s_%s_tns_ps %.1f" $corner $check [total_negative_slack -$side -scene $corner]]
  }
}
close $summary
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(OUT_DB)

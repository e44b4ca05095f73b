source [file join [file dirname [info script]] config.tcl]

read_timing_views
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)
set reports $::env(REPORTS)
set results $::env(RESULTS)
set summary [open $reports/5_route.summary w]

# ROUTING LAYERS
# Signals and clocks stay on M2 to M7, and the clock trunk keeps to M6 and M7
# as in the tree stage. The rows' rails and pins leave M2 and M3 the least
# room, so global routing keeps more of their tracks in hand.
set trunk_layers M6-M7
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# GLOBAL ROUTE
# A route with overflow ends the stage here, with the congestion report kept.
if {[catch {global_route -congestion_report_file $reports/5_route_congestion.rpt} message]} {
  puts $summary "stage global_route"
  puts $summary "overflow failed"
  close $summary
  write_db $results/5_route_failed.odb
  error "global route: $message"
}
puts $summary "overflow 0"

# REPAIR ON GLOBAL ROUTES
# SRAM inputs keep the same extra hold margin as in the tree stage.
set sram_hold_margin 15
set block [ord::get_db_block]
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

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 2
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
set_clock_uncertainty -hold 8 $sram_clock_pins

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this check finds
# nothing today. It stays in the flow for a kit that has them.
set antenna_nets [check_antennas -report_file $reports/5_route_antenna.rpt]
puts $summary "antenna_nets $antenna_nets"

# FILL
# Decap and filler cells go into the rows before detailed routing, so that
# the router sees every row full and routes around their M1. Each threshold
# flavour has its own implant, so every flavour's fill cells are offered.
set fill_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
filler_placement $fill_masters
global_connect

# DETAILED ROUTE
proc count_drc {file} {
  set count 0
  if {[file exists $file]} {
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $stream
  }
  return $count
}

detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Extraction drops the router's patches, so the database and DEF are written
# ahead of it.
write_db $::env(OUT_DB)
write_def $results/5_route.def
write_verilog -remove_cells [concat $fill_masters TAPCELL*] $results/5_route.v
set rcx_rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef

# REPAIR ON EXTRACTED WIRES
# One round on the extracted routes mends the hold and slew misses that the
# estimates did not see. Only the changed nets are routed again. Sign-off
# read about 10 ps less hold at FF than this extraction on the scan inputs
# (+5.0 ps here, -4.5 ps there), so the round aims at 12 ps of hold.
set hold_target 12
if {[worst_slack -min] < $hold_target || [worst_slack -max] < 0 || [sta::max_slew_violation_count] > 0} {
  set_clock_uncertainty -hold [expr {8 + $sram_hold_margin}] $sram_clock_pins
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -hold -hold_margin $hold_target
  repair_timing -setup -setup_margin 2
  detailed_placement
  filler_placement $fill_masters
  global_connect
  global_route -end_incremental
  set_clock_uncertainty -hold 8 $sram_clock_pins
  detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  write_db $::env(OUT_DB)
  write_def $results/5_route.def
  write_verilog -remove_cells [concat $fill_masters TAPCELL*] $results/5_route.v
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/5_route.spef
  read_spef $results/5_route.spef
}

# SUMMARY
puts $summary "drc [count_drc $reports/5_route_drc.rpt]"
foreach corner $corners {
  foreach side {max min} check {setup hold} {
    puts $summary [format "%s_%s_wns_ps %.1f" $corner $check [worst_slack -$side -scene $corner]]
    puts $summary [format "%s_%s_tns_ps %.1f" $corner $check [total_negative_slack -$side -scene $corner]]
  }
}

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary [format "area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * $cell_area / $core_area}]]
close $summary

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_design_area

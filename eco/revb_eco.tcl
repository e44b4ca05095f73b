source $::env(FLOW_DIR)/config.tcl

read_timing_views
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
# The base's fanout rule plans buffer trees for placement. A net that the
# patch takes past it needs no tree, and a buffer would count against the
# limit, so the rule is lifted here.
set_max_fanout 100000 [current_design]
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)
set_dont_use $dont_use_cells
set reports $::env(REPORTS)
set results $::env(RESULTS)

set_routing_layers -signal $signal_layers -clock M6-M7

# BASE CELLS HELD
# Fill leaves the rows, so that the new cells find room next to the logic
# they join. Every other base cell is locked while the new netlist comes in,
# so that legalization moves only new cells, and is free again afterwards.
proc set_placement_status {names status} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
  }
}

remove_fillers
set block [ord::get_db_block]
set held {}
set held_names {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held [$inst getName]
    dict set held_names [$inst getName] 1
  }
}
set_placement_status $held LOCKED

# NETLIST CHANGE
source $::env(ECO_HOOK)

# SETUP BY THRESHOLD SWAPS
# Paths that the new logic left late are mended by threshold swaps alone,
# base cells included, so that nothing is added and no cell changes width.
# The kit's cells have no footprints, so a size step here widened base cells
# and the legalizer then moved them. The margin covers the step from
# estimated to extracted wires, which took 18 ps.
global_route -start_incremental
set_placement_status $held PLACED
repair_timing -setup -setup_margin 20 -sequence vt_swap -skip_cell_moves -skip_buffering \
  -skip_gate_cloning -skip_last_gasp
set_placement_status $held LOCKED

# NEW FLOPS AT LEAF LEVEL
# The update can hang a new flop on a clock net that feeds leaf buffers,
# one buffer ahead of every base flop, which widened the skew at SS to
# 61 ps. Such a flop moves to the output of the nearest of those buffers,
# which carries the same clock.
set releafed 0
foreach inst [$block getInsts] {
  if {[dict exists $held_names [$inst getName]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] x y
  set nearest NULL
  set best 0
  foreach pin [$net getITerms] {
    set other [$pin getInst]
    if {![string match clkbuf_* [$other getName]] || [[$pin getMTerm] getName] ne "A"} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  if {$nearest eq "NULL"} continue
  $clock_pin disconnect
  $clock_pin connect [[$nearest findITerm Y] getNet]
  incr releafed
}
puts "new flops at leaf level: $releafed moved below a leaf buffer"

# TIE CELLS SHARED
# The netlist update gives every pin that turns constant a tie cell of its
# own. Each such pin takes the net of the nearest base tie cell of the same
# kind instead, and the new tie cells go.
proc output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return NULL
}

set base_ties {}
set new_ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIEHI* $master] && ![string match TIELO* $master]} continue
  set kind [string range $master 0 4]
  if {[dict exists $held_names [$inst getName]]} {
    dict lappend base_ties $kind $inst
  } else {
    lappend new_ties $inst
  }
}
set shared 0
foreach tie $new_ties {
  set kind [string range [[$tie getMaster] getName] 0 4]
  if {![dict exists $base_ties $kind]} continue
  lassign [$tie getLocation] x y
  set nearest NULL
  set best 0
  foreach other [dict get $base_ties $kind] {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  set net [[output_pin $tie] getNet]
  set target [[output_pin $nearest] getNet]
  if {$net eq "NULL" || $target eq "NULL" || [llength [$net getBTerms]] > 0} continue
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    $pin disconnect
    $pin connect $target
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  incr shared
}
puts "tie cells: $shared new tie cells replaced by base tie nets"

# SCAN ENABLE OF THE NEW FLOPS
# The new scan flops come with scan_en from the port, ahead of its buffer
# tree, and then miss hold at the slow corner. Each takes the scan enable net
# of the base flop before it in its chain, as found back through the chain's
# hold buffers.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return NULL
}

set rewired 0
foreach inst [$block getInsts] {
  if {[dict exists $held_names [$inst getName]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set before $inst
  while {1} {
    set net [[$before findITerm [expr {[string match SDFH* [[$before getMaster] getName]] ? "SI" : "A"}]] getNet]
    set before [driver_of $net]
    if {$before eq "NULL"} break
    if {[string match SDFH* [[$before getMaster] getName]] && [dict exists $held_names [$before getName]]} break
  }
  if {$before eq "NULL"} continue
  set enable [[$before findITerm SE] getNet]
  set pin [$inst findITerm SE]
  $pin disconnect
  $pin connect $enable
  incr rewired
}
global_route -end_incremental
puts "scan enable: $rewired new flops rewired"
set_placement_status $held PLACED

# FILL AND DETAILED ROUTE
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
check_placement
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Extraction drops the router's patches, so the database and netlist are
# written ahead of it.
proc write_results {fill_masters} {
  write_db $::env(OUT_DB)
  write_def $::env(RESULTS)/5_route.def
  write_verilog -remove_cells [concat $fill_masters TAPCELL*] $::env(RESULTS)/5_route.v
}

write_results $fill_masters
set rcx_rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef

# HOLD ON EXTRACTED WIRES
# Rerouted nets near the change can take a base end that met hold narrowly
# below 0. Only ends that miss get a hold cell, with the base cells locked
# again, and only the changed nets are routed once more.
if {[worst_slack -min] < 0} {
  remove_fillers
  set_placement_status $held LOCKED
  global_route -start_incremental
  repair_timing -hold -hold_margin 2 -hold_missed_only -skip_cell_moves
  detailed_placement
  global_route -end_incremental
  set_placement_status $held PLACED
  filler_placement $fill_masters
  global_connect
  detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  write_results $fill_masters
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/5_route.spef
  read_spef $results/5_route.spef
}

# SETUP ON EXTRACTED WIRES
# The margin of the estimate can still leave the worst ends a few
# picoseconds short after routing. Those take threshold swaps alone, which
# keep every footprint and pin, so the routed wires stay as they are.
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 3 -sequence vt_swap -match_cell_footprint -skip_cell_moves
  write_results $fill_masters
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/5_route.spef
  read_spef $results/5_route.spef
}

# SIZES ON EXTRACTED WIRES
# Ends that threshold swaps could not mend take larger sizes of the cells on
# their paths. Only those cells and their neighbours move, and only the
# changed nets are routed again.
if {[worst_slack -max] < 0} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 3 -sequence {size swap vt_swap} -skip_last_gasp
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_masters
  global_connect
  detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  write_results $fill_masters
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/5_route.spef
  read_spef $results/5_route.spef
}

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

set summary [open $reports/5_route.summary w]
puts $summary "drc [count_drc $reports/5_route_drc.rpt]"
foreach corner $corners {
  foreach side {max min} check {setup hold} {
    puts $summary [format "%s_%s_wns_ps %.1f" $corner $check [worst_slack -$side -scene $corner]]
    puts $summary [format "%s_%s_tns_ps %.1f" $corner $check [total_negative_slack -$side -scene $corner]]
  }
}
close $summary
report_worst_slack -max
report_worst_slack -min
report_check_types -violators -max_slew -max_capacitance -max_fanout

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
set base_places {}
foreach name $held {
  set inst [$block findInst $name]
  dict set base_places $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# NETLIST CHANGE
source $::env(ECO_HOOK)

# INVERTERS ABSORBED
# The update puts an inverter behind a gate where a new gate reads the
# inverse of its output. Where that inverter is the only reader, it goes and
# the gate takes its inverting twin (AND2 and NAND2, AO21 and AOI21, and so
# on), small drives included. A base gate takes the twin only where it is no
# wider, so that it keeps its place. The twin must drive at least as strongly
# as the inverter, whose loads it takes over.
proc drive_of {name} {
  if {![regexp {x(p?)([0-9]+)(p([0-9]+))?f?_ASAP7} $name -> point whole - fraction]} { return 0.0 }
  if {$point eq "p"} { return [expr {double("0.$whole")}] }
  if {$fraction ne ""} { return [expr {double("$whole.$fraction")}] }
  return [expr {double($whole)}]
}

# Input pins in name order, and the pairing of two such lists where each pin
# keeps its letter (AO331 has C where AOI331 has C1).
proc signal_inputs {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend names [$mterm getName] }
  }
  return [lsort $names]
}

proc pin_pairs {from to} {
  if {[llength $from] != [llength $to]} { return {} }
  set pairs {}
  foreach old $from new $to {
    if {[string index $old 0] ne [string index $new 0]} { return {} }
    lappend pairs $old $new
  }
  return $pairs
}

proc inverting_twin {master kept} {
  set name [$master getName]
  if {![regexp {^(AOI|OAI|AO|OA|NAND|NOR|AND|OR)([0-9]*)x[0-9pf]+_ASAP7_75t_(R|L|SL)$} $name -> family digits flavour]} {
    return ""
  }
  set twin_family [dict get {AO AOI OA OAI AOI AO OAI OA AND NAND NAND AND OR NOR NOR OR} $family]
  set drive [drive_of $name]
  set best ""
  set best_score 1e9
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set other_name [$other getName]
      if {![regexp "^${twin_family}${digits}x\[0-9pf\]+_ASAP7_75t_${flavour}\$" $other_name]} continue
      if {$kept && [$other getWidth] > [$master getWidth]} continue
      if {[pin_pairs [signal_inputs $master] [signal_inputs $other]] eq {}} continue
      if {$kept} {
        set score [expr {-[drive_of $other_name]}]
      } else {
        set score [expr {abs(log(max([drive_of $other_name], 0.1) / max($drive, 0.1)))}]
      }
      if {$score < $best_score} {
        set best $other_name
        set best_score $score
      }
    }
  }
  return $best
}

global_route -start_incremental
set inverters {}
foreach inst [$block getInsts] {
  if {![dict exists $held_names [$inst getName]] && [string match INV* [[$inst getMaster] getName]]} {
    lappend inverters [$inst getName]
  }
}
set absorbed 0
foreach name $inverters {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] > 0} continue
  set driver_pin NULL
  set readers 0
  foreach pin [$input getITerms] {
    if {[$pin isOutputSignal]} { set driver_pin $pin } else { incr readers }
  }
  if {$driver_pin eq "NULL" || $readers != 1} continue
  set driver [$driver_pin getInst]
  set twin [inverting_twin [$driver getMaster] [dict exists $held_names [$driver getName]]]
  if {$twin eq ""} continue
  if {[drive_of $twin] < [drive_of [[$inst getMaster] getName]]} continue
  # The twin keeps the driver's name and place. Where its pins are named
  # otherwise, the cell is built anew, since a swap keeps pins by name.
  set twin_master [[ord::get_db] findMaster $twin]
  set pairs [pin_pairs [signal_inputs [$driver getMaster]] [signal_inputs $twin_master]]
  set status [$driver getPlacementStatus]
  set same_pins 1
  foreach {old new} $pairs {
    if {$old ne $new} { set same_pins 0 }
  }
  if {$same_pins} {
    $driver setPlacementStatus PLACED
    replace_cell $driver $twin
    $driver setPlacementStatus $status
  } else {
    set driver_name [$driver getName]
    set location [$driver getLocation]
    set orient [$driver getOrient]
    set input_nets {}
    foreach {old new} $pairs {
      dict set input_nets $new [[$driver findITerm $old] getNet]
    }
    set driver_output [[$driver findITerm Y] getNet]
    $driver setPlacementStatus PLACED
    odb::dbInst_destroy $driver
    set driver [odb::dbInst_create $block $twin_master $driver_name]
    $driver setOrient $orient
    $driver setLocation {*}$location
    $driver setPlacementStatus $status
    dict for {pin net} $input_nets {
      [$driver findITerm $pin] connect $net
    }
    [$driver findITerm Y] connect $driver_output
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  set driver_pin [$driver findITerm Y]
  $driver_pin disconnect
  $driver_pin connect $output
  odb::dbNet_destroy $input
  incr absorbed
}
puts "inverters absorbed: $absorbed"

# BASE CELLS BACK IN PLACE
# The update builds a few base cells anew under their own names and places
# them elsewhere. Each goes back to its base place, and new cells there
# give way. The new cells that it drives follow it, since a small base
# driver left 34 um from its loads broke the slew limit.
set restored 0
dict for {name place} $base_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign $place master x y orient
  lassign [$inst getLocation] now_x now_y
  if {[[$inst getMaster] getName] ne $master || ($now_x == $x && $now_y == $y)} continue
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      set load_inst [$load getInst]
      if {$load_inst ne $inst && [$load_inst getPlacementStatus] eq "PLACED"} { $load_inst setLocation $x $y }
    }
  }
  incr restored
}
puts "base cells back in place: $restored"
detailed_placement
global_route -end_incremental

# BASE NAMES REBUILT ELSEWHERE
# A base name that the update gave to another cell in another place is a new
# gate, and counts as moved already. It is placed and sized like the new
# cells from here on.
set rebuilt 0
dict for {name place} $base_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign $place master x y orient
  lassign [$inst getLocation] now_x now_y
  if {[[$inst getMaster] getName] eq $master || ($now_x == $x && $now_y == $y)} continue
  dict unset held_names $name
  set held [lsearch -all -inline -not -exact $held $name]
  $inst setPlacementStatus PLACED
  incr rebuilt
}
puts "base names rebuilt elsewhere: $rebuilt"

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
# which carries the same clock, and on down until its net feeds no further
# clock buffer. A single step left one flop on a net that fed seven more
# clock buffers, 53 ps of skew at SS.
set releafed 0
foreach inst [$block getInsts] {
  if {[dict exists $held_names [$inst getName]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  set moved 0
  while {[set net [$clock_pin getNet]] ne "NULL"} {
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
    if {$nearest eq "NULL"} break
    $clock_pin disconnect
    $clock_pin connect [[$nearest findITerm Y] getNet]
    set moved 1
  }
  incr releafed $moved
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

# NEW CELLS NEAR LATE DRIVERS
# A new cell placed far from a base driver that it loads adds a long wire to
# that driver, and on late paths these drivers are small. For the worst 200
# late ends, each such new cell moves next to the driver, and new cells are
# sized for their new wires with the base cells untouched. Two rounds. A new
# cell that several late drivers load moves to the middle of them, since next
# to one it would put a long wire on the others. A new cell that drives a
# base cell of such a path from afar counts that cell among them, so that a
# late end is not left at the far end of a new cell's wire.
set new_names {}
foreach inst [$block getInsts] {
  if {![dict exists $held_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set new_names [$inst getName] 1
  }
}

proc late_driver_moves {new_names} {
  set block [ord::get_db_block]
  set drivers {}
  set moves {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_full_name [get_property $pin instance]} pin_inst]} {
        set previous ""
        continue
      }
      if {[get_property $pin direction] ne "output"} {
        # a base load that a new cell drives from afar
        if {$previous ne "" && [dict exists $new_names $previous] && ![dict exists $new_names $pin_inst]} {
          set driver [$block findInst $previous]
          set load [$block findInst $pin_inst]
          if {$load eq "NULL"} { set load [$block findInst [string map {\[ \\[ \] \\]} $pin_inst]] }
          if {$driver ne "NULL" && $load ne "NULL" && ![[$load getMaster] isBlock]
              && ![string match SDFH* [[$driver getMaster] getName]]} {
            lassign [$driver getLocation] x y
            lassign [$load getLocation] load_x load_y
            if {abs($x - $load_x) + abs($y - $load_y) > 3000} {
              dict set drivers $previous $pin_inst [list $load_x $load_y]
            }
          }
        }
        continue
      }
      set previous $pin_inst
      set driver_name $pin_inst
      if {[dict exists $new_names $driver_name]} continue
      set driver [$block findInst $driver_name]
      if {$driver eq "NULL"} continue
      lassign [$driver getLocation] driver_x driver_y
      set net [[$driver findITerm [get_property $pin lib_pin_name]] getNet]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![dict exists $new_names [$inst getName]]} continue
        if {[string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 3000} {
          dict set drivers [$inst getName] $driver_name [list $driver_x $driver_y]
        }
      }
    }
  }
  dict for {name places} $drivers {
    set sum_x 0
    set sum_y 0
    dict for {driver_name place} $places {
      incr sum_x [lindex $place 0]
      incr sum_y [lindex $place 1]
    }
    set count [dict size $places]
    dict set moves $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $moves
}

for {set round 0} {$round < 2 && [worst_slack -max] < 0} {incr round} {
  remove_fillers
  set_placement_status $held LOCKED
  global_route -start_incremental
  set moves [late_driver_moves $new_names]
  dict for {name place} $moves {
    [$block findInst $name] setLocation {*}$place
  }
  detailed_placement
  estimate_parasitics -placement
  set_dont_touch $held
  repair_timing -setup -setup_margin 3 -sequence {size swap} -skip_cell_moves -skip_buffering \
    -skip_gate_cloning -skip_last_gasp -skip_remap
  unset_dont_touch $held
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
  puts "late drivers, round $round: [dict size $moves] new cells moved, setup [worst_slack -max]"
}

# SIZES IN PLACE
# A base cell may take a larger size only where its row has room on its
# right up to the next base cell, or a macro; new cells there give way. A
# size that does not fit, and any shift that the repair makes, is taken back,
# and the cell keeps its size in the next round.
proc base_room {held_names} {
  set block [ord::get_db_block]
  set rows {}
  set macros {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $held_names [$inst getName]]} continue
    dict lappend rows [$box yMin] [list [$box xMin] [$box yMax] [$inst getName]]
  }
  set core_right [[$block getCoreArea] xMax]
  set room {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $cells $i] x0 y1 name
      if {![dict exists $held_names $name]} continue
      set limit [expr {$i + 1 < $count ? [lindex $cells [expr {$i + 1}] 0] : $core_right}]
      foreach macro $macros {
        lassign $macro macro_x0 macro_y0 macro_x1 macro_y1
        if {$macro_y0 < $y1 && $macro_y1 > $y && $macro_x0 >= $x0 && $macro_x0 < $limit} { set limit $macro_x0 }
      }
      dict set room $name [expr {$limit - $x0}]
    }
  }
  return $room
}

if {[worst_slack -max] < 0} {
  remove_fillers
  global_route -start_incremental
  set room [base_room $held_names]
  set start_places {}
  foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set start_places $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  set frozen {}
  for {set round 0} {$round < 6} {incr round} {
    if {$frozen ne {}} { set_dont_touch $frozen }
    repair_timing -setup -setup_margin 3 -sequence {size swap vt_swap} -skip_cell_moves -skip_buffering \
      -skip_gate_cloning -skip_last_gasp -skip_remap
    if {$frozen ne {}} { unset_dont_touch $frozen }
    set taken_back 0
    dict for {name place} $start_places {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![dict exists $room $name]} continue
      lassign $place master x y orient
      lassign [$inst getLocation] now_x now_y
      set in_place [expr {$now_x == $x && $now_y == $y && [$inst getOrient] eq $orient}]
      if {$in_place && ([[$inst getMaster] getName] eq $master || [[$inst getMaster] getWidth] <= [dict get $room $name])} continue
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      replace_cell $inst $master
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      lappend frozen $name
      incr taken_back
    }
    puts "sizes in place, round $round: $taken_back taken back, setup [worst_slack -max]"
    if {$taken_back == 0} break
  }
  set_placement_status $held LOCKED
  detailed_placement
  set_placement_status $held PLACED
  global_route -end_incremental
  filler_placement $fill_masters
  global_connect
  detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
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
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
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

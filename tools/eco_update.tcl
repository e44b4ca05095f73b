# TRIAL UPDATES
# The update inserts an inverter wherever a new gate reads a signal in the
# polarity that no cell of the layout drives. A trial update shows which
# cells it adds, eco/polarity.py gives those gates the forms (dual or
# inverting twin) that read the polarities at hand, and the trial is taken
# back. Its choice rests on random words, which can take a kept net for a
# polarity that the layout does not have; a trial update of each answer
# names those, and the next answer leaves them out.
set eco_block [ord::get_db_block]
set eco_present {}
foreach inst [$eco_block getInsts] {
  dict set eco_present [$inst getName] 1
}

proc eco_trial {netlist added verilog} {
  global eco_block eco_present
  begin_trial
  update_netlist $netlist
  set stream [open $added w]
  foreach inst [$eco_block getInsts] {
    if {![dict exists $eco_present [$inst getName]]} {
      puts $stream [$inst getName]
    }
  }
  close $stream
  write_verilog $verilog
  end_trial -undo
}

# The answers need not improve from round to round, so every answer is
# tried and the one whose trial adds the fewest cells is kept.
set eco_results $::env(RESULTS)
set eco_netlist $eco_results/2_eco_polarity.v
eco_trial $::env(ECO_NETLIST) $eco_results/eco_trial_added.txt $eco_results/eco_trial.v
set eco_distrust {}
set eco_best_count -1
for {set round 1} {$round <= 4} {incr round} {
  set answer $eco_results/2_eco_polarity$round.v
  exec python3 eco/polarity.py $eco_results/eco_trial.v --added $eco_results/eco_trial_added.txt \
    {*}$eco_distrust --out $answer >@ stdout 2>@ stderr
  eco_trial $answer $eco_results/eco_trial${round}_added.txt $eco_results/eco_trial$round.v
  set stream [open $eco_results/eco_trial${round}_added.txt]
  set count [llength [split [string trim [read $stream]] "\n"]]
  close $stream
  puts "polarity round $round: the trial adds $count cells"
  if {$eco_best_count < 0 || $count < $eco_best_count} {
    set eco_best_count $count
    file copy -force $answer $eco_netlist
  }
  lappend eco_distrust --distrust $eco_results/eco_trial$round.v --distrust-added $eco_results/eco_trial${round}_added.txt
}

# SLEW ROUND
# Every buffer that the update's slew repair adds counts against the limit.
# A trial update shows which drivers it buffers. Each such driver takes the
# strongest cell of its own function and footprint (a larger drive or a
# faster threshold), so that it keeps its place, and the trial is taken back.
# Base drivers are sized in the layout, new ones in the netlist, where they
# have no place yet and may take a wider cell.
set eco_drive_rank {xp33 xp5 xp67 x1 x1p5 x2 x3 x4 x4f x5 x6 x6f x8 x10 x12 x12f x16f}
set eco_flavour_rank {L R SL}

proc eco_cell_parts {name} {
  if {![regexp {^([A-Z0-9]+)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> stem drive flavour]} {
    return {}
  }
  return [list $stem x$drive $flavour]
}

proc eco_strongest_twin {master same_width} {
  global eco_drive_rank eco_flavour_rank dont_use_cells
  set parts [eco_cell_parts [$master getName]]
  if {$parts eq {}} { return "" }
  lassign $parts stem drive flavour
  set best ""
  set best_rank [list [lsearch $eco_drive_rank $drive] [lsearch $eco_flavour_rank $flavour]]
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set other_parts [eco_cell_parts [$other getName]]
      if {$other_parts eq {} || [lindex $other_parts 0] ne $stem} continue
      if {$same_width && [$other getWidth] != [$master getWidth]} continue
      lassign $other_parts - other_drive other_flavour
      if {$other_drive ne $drive} {
        set barred 0
        foreach pattern $dont_use_cells {
          if {[string match $pattern [$other getName]]} { set barred 1 }
        }
        if {$barred} continue
      }
      set rank [list [lsearch $eco_drive_rank $other_drive] [lsearch $eco_flavour_rank $other_flavour]]
      if {[lindex $rank 0] < 0 || [lindex $rank 1] < 0} continue
      if {[lindex $rank 0] > [lindex $best_rank 0] ||
          ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] > [lindex $best_rank 1])} {
        set best [$other getName]
        set best_rank $rank
      }
    }
  }
  return $best
}

proc eco_slew_drivers {netlist} {
  global eco_block eco_present
  set drivers {}
  begin_trial
  update_layout -setup_margin 2 -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -repair_args {-sequence {size swap vt_swap} -skip_cell_moves -skip_last_gasp -skip_gate_cloning -skip_buffering -skip_remap} \
    $netlist
  foreach inst [$eco_block getInsts] {
    if {[dict exists $eco_present [$inst getName]]} continue
    if {![string match load_slew* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set driver [$pin getInst]
      set twin [eco_strongest_twin [$driver getMaster] [dict exists $eco_present [$driver getName]]]
      if {$twin ne ""} { dict set drivers [$driver getName] $twin }
    }
  }
  end_trial -undo
  return $drivers
}

set eco_drivers [eco_slew_drivers $eco_netlist]
set eco_layout_sized 0
set stream [open $eco_results/eco_slew_drivers.txt w]
dict for {name twin} $eco_drivers {
  set inst [$eco_block findInst $name]
  if {$inst ne "NULL"} {
    replace_cell $inst $twin
    incr eco_layout_sized
  } else {
    puts $stream "$name $twin"
  }
}
close $stream
exec python3 eco/slew_sizes.py $eco_netlist $eco_results/eco_slew_drivers.txt --out $eco_results/2_eco_sized.v >@ stdout 2>@ stderr
puts "slew round: [dict size $eco_drivers] drivers buffered in the trial, $eco_layout_sized sized in the layout"
set eco_netlist $eco_results/2_eco_sized.v

# NETLIST CHANGE
# The routed design takes on the revised netlist. Cells that still serve keep
# their places and wires, and the new ones are placed, repaired and globally
# routed. The update is timed on extracted wires, as the base layout was
# last. Setup repair only sizes cells, swaps pins and thresholds: it moves no
# cell, adds no buffer, copies no gate and rebuilds no cone of logic, since
# every added cell counts against the limit (rebuilt cones had added 39 cells
# in the lanes and rebuilt the hand-built counter, and the skip options alone
# still let it insert 7 buffers).
update_layout -setup_margin 2 -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -repair_args {-sequence {size swap vt_swap} -skip_cell_moves -skip_last_gasp -skip_gate_cloning -skip_buffering -skip_remap} \
  $eco_netlist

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

set eco_results $::env(RESULTS)
set eco_netlist $eco_results/2_eco_polarity.v
eco_trial $::env(ECO_NETLIST) $eco_results/eco_trial_added.txt $eco_results/eco_trial.v
set eco_distrust {}
for {set round 1} {$round <= 4} {incr round} {
  exec python3 eco/polarity.py $eco_results/eco_trial.v --added $eco_results/eco_trial_added.txt \
    {*}$eco_distrust --out $eco_netlist >@ stdout 2>@ stderr
  if {$round == 4} break
  eco_trial $eco_netlist $eco_results/eco_trial${round}_added.txt $eco_results/eco_trial$round.v
  lappend eco_distrust --distrust $eco_results/eco_trial$round.v --distrust-added $eco_results/eco_trial${round}_added.txt
}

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

# TRIAL UPDATE
# The update inserts an inverter wherever a new gate reads a signal in the
# polarity that no cell of the layout drives. A trial update shows which
# cells it adds, eco/polarity.py gives those gates the forms (dual or
# inverting twin) that read the polarities at hand, and the trial is taken
# back.
set eco_block [ord::get_db_block]
set eco_present {}
foreach inst [$eco_block getInsts] {
  dict set eco_present [$inst getName] 1
}

begin_trial
update_netlist $::env(ECO_NETLIST)
set eco_added_list $::env(RESULTS)/eco_trial_added.txt
set stream [open $eco_added_list w]
foreach inst [$eco_block getInsts] {
  if {![dict exists $eco_present [$inst getName]]} {
    puts $stream [$inst getName]
  }
}
close $stream
write_verilog $::env(RESULTS)/eco_trial.v
end_trial -undo

set eco_netlist $::env(RESULTS)/2_eco_polarity.v
exec python3 eco/polarity.py $::env(RESULTS)/eco_trial.v --added $eco_added_list --out $eco_netlist >@ stdout 2>@ stderr

# NETLIST CHANGE
# The routed design takes on the revised netlist. Cells that still serve keep
# their places and wires, and the new ones are placed, repaired and globally
# routed. Setup repair sizes cells and swaps pins, but moves no cell, adds no
# buffer, copies no gate and rebuilds no cone of logic, since every added
# cell counts against the limit (rebuilt cones had added 39 cells in the
# lanes, and they rebuilt the hand-built counter too).
update_layout -setup_margin 2 \
  -repair_args {-skip_cell_moves -skip_last_gasp -skip_gate_cloning -skip_buffering -skip_remap} \
  $eco_netlist

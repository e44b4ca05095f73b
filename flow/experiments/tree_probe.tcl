source [file join [file dirname [info script]] .. config.tcl]

# DESIGN
read_timing_views
read_db $::env(IN_DB)
read_constraints
set_thread_count $::env(THREADS)

# CLOCK TREE
# The tree stage's command, with the leaf slew given or left to the tree
# builder, and no repair after it.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock M6-M7
set slew_option {}
if {$::env(PROBE_SLEW) ne "auto"} { set slew_option [list -max_slew $::env(PROBE_SLEW)] }
clock_tree_synthesis -max_skew 30 -apply_ndr none \
  -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_size 24 {*}$slew_option

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns

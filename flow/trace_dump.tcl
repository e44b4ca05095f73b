source [file join [file dirname [info script]] config.tcl]

# DESIGN
read_timing_views
read_db $::env(IN_DB)
set ::clock_tree_built $::env(TRACE_TREE)
read_constraints
set_thread_count $::env(THREADS)
if {$::env(TRACE_TREE)} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(TRACE_SPEF)]} {
  read_spef $::env(TRACE_SPEF)
} else {
  estimate_parasitics -placement
}

# INSTANCES
# Worst setup slack at the slow corner through each output pin, and the
# place of each cell.
set block [ord::get_db_block]
set out [open $::env(TRACE_OUT)/instances.tsv w]
puts $out "name\tmaster\tx_um\ty_um\tslack_ps"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} continue
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} continue
    set value [get_property $pin slack_max]
    if {$value eq "INF" || $value eq ""} continue
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%s\t%.2f\t%.2f\t%s" [$inst getName] $master \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {$slack eq "" ? "none" : [format %.1f $slack]}]]
}
close $out

# NETS
# Driver and loads of every signal net, with the wire's bounding box.
set out [open $::env(TRACE_OUT)/nets.tsv w]
puts $out "net\thpwl_um\tdriver\tloads"
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set driver "none"
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} { set driver $pin } elseif {[$iterm isInputSignal]} { lappend loads $pin }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver "PORT/[$bterm getName]" } else { lappend loads "PORT/[$bterm getName]" }
  }
  set box [$net getTermBBox]
  set hpwl [expr {[ord::dbu_to_microns [$box dx]] + [ord::dbu_to_microns [$box dy]]}]
  puts $out [format "%s\t%.1f\t%s\t%s" [$net getName] $hpwl $driver [join $loads " "]]
}
close $out

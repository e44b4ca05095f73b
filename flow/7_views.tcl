source [file join [file dirname [info script]] config.tcl]

set views $::env(VIEWS)

# CONSTRAINTS BY MODE
# Each mode is read from the project's constraints in a session of its own,
# after the corner sessions and on the slow parasitics, so that the port
# budgets count from this layout's clock arrival as at sign-off. The written
# driving cells name the slow library. That name is taken out, so that the
# files serve every corner.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  foreach file [corner_libraries slow] {
    read_liberty $file
  }
  read_db $::env(IN_DB)
  read_spef $views/loris_mbr_slow.spef
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  set written $views/loris_mbr_$mode.written.sdc
  write_sdc $written
  set source [open $written]
  set text [read $source]
  close $source
  file delete $written
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set target [open $views/loris_mbr_$mode.sdc w]
  puts -nonewline $target $text
  close $target
  exit
}

# One corner a session. With several loaded, a written model takes the slow
# clock-to-output at every corner, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(IN_DB)
set_thread_count $::env(THREADS)

# CONSTRAINTS WITHOUT DRIVERS
# The model would count the clock port's driving cell into every arc, and the
# top places its own driver there. The final constraints are read without
# their set_driving_cell lines.
set source [open $::env(RESULTS)/6_final.sdc]
set text [read $source]
close $source
set kept [lsearch -all -inline -not -glob [split $text "\n"] "set_driving_cell *"]
set plain_sdc $views/loris_mbr_$corner.nodrive.sdc
set target [open $plain_sdc w]
puts $target [join $kept "\n"]
close $target
read_sdc $plain_sdc
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/loris_mbr_$corner.spef
read_spef $views/loris_mbr_$corner.spef

# TIMING MODEL
set model $views/loris_mbr_$corner.lib
write_timing_model -library_name loris_mbr_$corner $model
report_worst_slack -max
report_worst_slack -min

# DERATED CLOCK TO OUTPUT
# The model writer takes the derates into the setup and hold arcs but leaves
# them out of the clock-to-output arcs. Those are scaled here by the
# constraints' own factors, so that every arc carries the derate of sign-off.
# The scaling is exact while no SRAM lies on an output path, and the port
# figures below show it if one does.
set derates {}
foreach line $kept {
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} {
    dict set derates $side $factor
  }
}
if {[dict size $derates] != 2} {
  error "the final constraints set no design-wide early and late derate"
}
set source [open $model]
set lines [split [read $source] "\n"]
close $source
set side ""
set table 0
set scaled {}
foreach line $lines {
  if {[string match "*timing() \{*" $line]} {
    set side ""
  } elseif {[string match "*timing_type : rising_edge;*" $line]} {
    set side late
  } elseif {$side ne "" && [string match "*sdf_cond :*" $line]} {
    set side early
  } elseif {$side ne "" && [regexp {^\s*cell_(rise|fall)\(} $line]} {
    set table 1
  } elseif {$table && [regexp {^\s*\}\s*$} $line]} {
    set table 0
  } elseif {$table} {
    set factor [dict get $derates $side]
    regsub -all -- {-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?} $line {[format %.2f [expr {\0 * $factor}]]} line
    set line [subst -nobackslashes -novariables $line]
  }
  lappend scaled $line
}
set target [open $model w]
puts -nonewline $target [join $scaled "\n"]
close $target

# CLOCK ARRIVAL
# The port budgets count from the clock arrival at one register near the
# mean, which the model does not carry. Its early and late arrival go with
# the views, for the top and for the check of the model against the budgets.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set arrival [open $views/loris_mbr_${corner}_clock_arrival.txt w]
foreach clock {clk cfg_clk} {
  set reference [lindex [at_mean_arrival $clock] end]
  puts $arrival [format "%s %.2f %.2f" $clock [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}
close $arrival

# PORT FIGURES
# The timer's own setup, hold and clock-to-output figures of the ports, at
# zero slew and no outside load, for the check of the model. An input's
# figure is the required time at the port with no uncertainty, on paths that
# start and end on the same clock.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]
set figures [open $views/loris_mbr_${corner}_port_figures.txt w]
foreach port [all_inputs -no_clocks] {
  foreach edge {rise fall} {
    foreach {side check} {max setup min hold} {
      set end [lindex [find_timing_paths -${edge}_from $port -path_delay $side] 0]
      if {$end eq "" || [get_property $end startpoint_clock] ne [get_property $end endpoint_clock]} {
        continue
      }
      set clock [get_property $end endpoint_clock]
      set required [get_property [lindex [get_property $end points] 0] required]
      set figure [expr {$check eq "setup" ? [get_property $clock period] - $required : $required}]
      puts $figures [format "%s %s %s %s %.2f" $check [get_full_name $port] [get_name $clock] $edge $figure]
    }
  }
}
foreach port [all_outputs] {
  set clocks [get_property $port clock_domains]
  if {[llength $clocks] != 1} {
    continue
  }
  foreach edge {rise fall} {
    foreach {side check} {min early max late} {
      puts $figures [format "%s %s %s %s %.2f" $check [get_full_name $port] [get_name $clocks] $edge \
        [get_property $port arrival_${side}_$edge]]
    }
  }
}
close $figures

# VIEWS SHARED BY THE CORNERS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/loris_mbr.lef
  file copy -force $::env(RESULTS)/6_final.v $views/loris_mbr.v
  file copy -force $::env(RESULTS)/6_final.gds $views/loris_mbr.gds
}

# PIN ORDER
# Every port with its edge, layer and centre, in order along each edge
# (west and east from south to north, south and north from west to east).
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
        set edge [lindex {west east south north} [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
        set along [expr {$edge in {west east} ? $y : $x}]
        lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
          [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]]
      }
    }
  }
  set order [open $views/loris_mbr_pin_order.csv w]
  puts $order "# Generated by flow/7_views.tcl (make views) from the layout; edit the floorplan, not this file."
  puts $order "edge,index,port,layer,x_um,y_um"
  foreach edge {west south east north} {
    set index 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge along name layer x y
      puts $order "$edge,$index,$name,$layer,$x,$y"
      incr index
    }
  }
  close $order
}

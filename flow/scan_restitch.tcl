# SCAN RESTITCH BY CLOCK LEAF
# The chains were stitched by position before the tree existed, so most hops
# join flops on different branches, and the clock derate on the unshared part
# of their clock paths asked for a hold buffer on most scan inputs. Each chain
# keeps its flops, its scan input net and its scan output load, and is
# reordered so that flops on one leaf follow each other and leaves under one
# branch follow each other.
set block [ord::get_db_block]

# Repair buffers with inverter pairs as well, so both count as buffers here.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}
}

proc driver_inst {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}

# Scan inputs that a net reaches, directly or through buffers.
proc scan_loads {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[$pin getMTerm] getName] eq "SI"} { lappend found $pin }
    } elseif {[is_buffer $inst]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# The pin that takes a chain's last bit to its scan output: the input of the
# port's buffer, or the port itself. A cell nearer the flop may be shared
# with the logic, so it must keep its input.
proc output_pin {block index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set driver [driver_inst [$port getNet]]
  if {$driver ne "" && [is_buffer $driver]} {
    return [$driver findITerm A]
  }
  return $port
}

# Whether a net reaches a pin, directly or through buffers.
proc reaches {net target} {
  foreach pin [$net getITerms] {
    if {$pin eq $target} { return 1 }
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [is_buffer $inst] && [reaches [[$inst findITerm Y] getNet] $target]} { return 1 }
  }
  foreach port [$net getBTerms] {
    if {$port eq $target} { return 1 }
  }
  return 0
}

# The leaf net of a flop and the branch above it, through a clock gate.
proc clock_place {flop} {
  set leaf [[$flop findITerm CLK] getNet]
  set branch $leaf
  set gate [driver_inst $leaf]
  if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
    set branch [[$gate findITerm CLK] getNet]
  }
  list [$branch getName] [$leaf getName]
}

# Ordered entries {x y flops} along one chain: up the west half and down the
# east half as before, now by branch, then leaf, then position.
proc centroid {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 0]}]
    set y [expr {$y + [lindex $entry 1]}]
  }
  list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]
}

proc order_chain {entries} {
  set branches {}
  foreach entry $entries {
    lassign [clock_place [lindex $entry 2 0]] branch leaf
    set members [expr {[dict exists $branches $branch $leaf] ? [dict get $branches $branch $leaf] : {}}]
    dict set branches $branch $leaf [concat $members [list $entry]]
  }
  set middle [lindex [centroid $entries] 0]
  set up {}
  set down {}
  dict for {branch leaves} $branches {
    set members {}
    dict for {leaf group} $leaves { lappend members {*}$group }
    lassign [centroid $members] x y
    if {$x < $middle} { lappend up [list $y $leaves] } else { lappend down [list $y $leaves] }
  }
  set ordered {}
  foreach {groups direction} [list [lsort -real -index 0 $up] -increasing [lsort -real -decreasing -index 0 $down] -decreasing] {
    foreach group $groups {
      set leaves {}
      dict for {leaf members} [lindex $group 1] {
        lappend leaves [list [lindex [centroid $members] 1] [lsort -real $direction -index 1 $members]]
      }
      foreach leaf [lsort -real $direction -index 0 $leaves] {
        lappend ordered {*}[lindex $leaf 1]
      }
    }
  }
  return $ordered
}

# CHAINS AS STITCHED
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set head [scan_loads [[$block findBTerm "scan_in\[$index\]"] getNet]]
  if {[llength $head] != 1} { error "scan restitch: scan_in\[$index\] reaches [llength $head] scan inputs" }
  set head_net [[lindex $head 0] getNet]
  set flops {}
  set pin [lindex $head 0]
  while {1} {
    set flop [$pin getInst]
    lappend flops $flop
    set next [scan_loads [[$flop findITerm QN] getNet]]
    if {[llength $next] == 0} break
    if {[llength $next] != 1} { error "scan restitch: [$flop getName] feeds [llength $next] scan inputs" }
    set pin [lindex $next 0]
  }
  set tail [output_pin $block $index]
  if {![reaches [[[lindex $flops end] findITerm QN] getNet] $tail]} {
    error "scan restitch: chain $index does not end at scan_out\[$index\]"
  }
  lappend chains [list $head_net $flops $tail]
}

# A synchronizer's two stages stay one entry, first stage first.
set listing [open $::env(REPORTS)/scan_chains.txt w]
set index 0
set old_buffers {}
foreach chain $chains {
  lassign $chain head_net flops tail
  set entries {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set flop [lindex $flops $position]
    set link [list $flop]
    if {[string match *stage1_n* [$flop getName]]} {
      incr position
      set second [lindex $flops $position]
      if {$second eq "" || [$second getName] ne [string map {stage1_n stage2_n} [$flop getName]]} {
        error "scan restitch: [$flop getName] is not followed by its second stage"
      }
      lappend link $second
    }
    lassign [$flop getLocation] x y
    lappend entries [list $x $y $link]
  }

  # Reconnection. Buffers left on old hops lose their loads and go below.
  set previous $head_net
  set count 0
  foreach entry [order_chain $entries] {
    foreach flop [lindex $entry 2] {
      set scan_input [$flop findITerm SI]
      set old [$scan_input getNet]
      set driver [driver_inst $old]
      if {$driver ne "" && [is_buffer $driver]} { lappend old_buffers $driver }
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $listing "$index $count [$flop getName]"
      incr count
    }
  }
  set old [$tail getNet]
  set driver [driver_inst $old]
  if {$driver ne "" && [is_buffer $driver]} { lappend old_buffers $driver }
  $tail disconnect
  $tail connect $previous
  puts "scan chain $index: $count flops restitched"
  incr index
}
close $listing

set removed 0
while {[llength $old_buffers]} {
  set buffer [lindex $old_buffers 0]
  set old_buffers [lrange $old_buffers 1 end]
  set output [[$buffer findITerm Y] getNet]
  if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  set upstream [driver_inst $input]
  if {$upstream ne "" && [is_buffer $upstream]} { lappend old_buffers $upstream }
  incr removed
}
puts "scan restitch: $removed buffers left without loads removed"

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_timing_views
read_verilog $::env(IN_NETLIST)
link_design $design_top
set_dont_use $dont_use_cells

# SCAN FLOPS
# The constraints are read after the swap, because they name flops that the
# swap rebuilds.
source $flow_dir/scan_swap.tcl
read_constraints

# OUTLINE
# The core was sized at RTL freeze from the synthesized netlist with scan
# flops: 17,620 um2 of cells and 12,172 um2 of macros at 62% utilization, in a
# 3:2 rectangle of whole rows and sites. It stays fixed from then on, and the
# report gives the utilization that the present netlist reaches in it.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width 268.542
set core_height 179.010

# The margin is a whole number of rows and of M4/M5 track pitches, so the
# core origin stays on every grid.
set margin 2.16
set core_x $margin
set core_y $margin
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um at %.1f%%" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
# Pins of every macro are on its west edge (R0); MY turns them to the east.
# Groups are anchored on a 0.432 um grid in x (sites and M5 tracks) and a
# 2.16 um grid in y (rows and M4 tracks), and the macros inside a group abut
# or keep exact channels.
set halo $macro_halo
set channel [expr {14.0 + 2 * $halo}]

proc snap {value step} {
  expr {$step * floor($value / $step + 1e-9)}
}

proc place_at {inst x y orientation} {
  global core_x core_y
  place_macro -macro_name [$inst getName] -exact -orientation $orientation \
    -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
  puts $::report [format "%-50s %-18s %8.3f %8.3f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orientation]
}

set macros_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macros_of [$master getName] [$inst getName]
  }
}
dict for {master names} $macros_of {
  dict set macros_of $master [lmap name [lsort -dictionary $names] { $block findInst $name }]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}
lassign [macro_size fakeregfile_64x64] buffer_width buffer_height
lassign [macro_size fakeram_256x64] table_width table_height
lassign [macro_size fakeram_256x128] cache_width cache_height

# Bands: ingress and expander in the west, lanes in the centre under the
# flush band, replay in the east. The east band is exactly the row of
# replay-cache macros: two facing pairs, back to back.
set east_band [expr {4 * $cache_width + 2 * $channel}]
set east_x [snap [expr {$core_width - $east_band}] 0.432]
set flush_band [expr {$flush_band_share * $core_height}]
set center_width [expr {$east_x - $west_band}]
set lane_height [expr {($core_height - $flush_band) / 2}]

# Replay cache: a row under the north edge. Each pair faces its shared
# channel, and the pairs meet back to back.
set cache_y [snap [expr {$core_height - $cache_height}] 2.16]
set offsets [list 0 [expr {$cache_width + $channel}] \
  [expr {2 * $cache_width + $channel}] [expr {3 * $cache_width + 2 * $channel}]]
foreach inst [dict get $macros_of fakeram_256x128] offset $offsets orientation {MY R0 MY R0} {
  place_at $inst [expr {$east_x + $offset}] $cache_y $orientation
}

# Pointer table: the same arrangement along the south edge, under the
# replay logic that lies between the two rows.
foreach inst [dict get $macros_of fakeram_256x64] offset $offsets orientation {MY R0 MY R0} {
  place_at $inst [expr {$east_x + $offset}] 0 $orientation
}

# Lane buffers: each lane's four macros form a 2 x 2 block of back-to-back
# pairs in the middle of its lane region, so the west column's pins face
# logic in the west and the east column's pins logic in the east. Lane
# {y[0], x[0]} sits in the matching quadrant of the centre band.
foreach inst [dict get $macros_of fakeregfile_64x64] {
  regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
  dict lappend lane_buffers $lane $inst
}
# The upper macro of each column starts on the next 2.16 um line, so that
# its M4 pins lie on M4 tracks as the lower one's do.
set buffer_pitch [expr {2.16 * ceil($buffer_height / 2.16 - 1e-9)}]
set block_width [expr {2 * $buffer_width}]
set block_height [expr {$buffer_pitch + $buffer_height}]
dict for {lane insts} $lane_buffers {
  set column [expr {$lane % 2}]
  set row [expr {$lane / 2}]
  set x [snap [expr {$west_band + ($column + 0.5) * $center_width / 2 - $block_width / 2}] 0.432]
  set y [snap [expr {($row + 0.5) * $lane_height - $block_height / 2}] 2.16]
  foreach inst $insts dx [list 0 0 $buffer_width $buffer_width] dy [list 0 $buffer_pitch 0 $buffer_pitch] \
      orientation {R0 R0 MY MY} {
    place_at $inst [expr {$x + $dx}] [expr {$y + $dy}] $orientation
  }
}

# PINS
# Die coordinates. Each interface sits on the edge that faces its neighbour,
# and the clock and reset pins stay within 10 um of the south-west corner.
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set replay_low [expr {$core_y + $table_height + $halo + 1}]
set replay_high [expr {$core_y + $cache_y - $halo - 1}]
set south_split [expr {$core_x + $west_band + $center_width / 2}]

set_io_pin_constraint -region top:* -pin_names [get_ports m_axi_*]
set_io_pin_constraint -region left:* -pin_names [get_ports ms_*]
set_io_pin_constraint -region right:$replay_low-$replay_high -pin_names [get_ports rp_*]
set_io_pin_constraint -region bottom:2-9 -pin_names [get_ports {clk cfg_clk rst_n cfg_rst_n}]
set_io_pin_constraint -region bottom:12-$south_split -pin_names [get_ports s_axil_*]
set_io_pin_constraint -region bottom:$south_split-$east_x -pin_names [get_ports {scan_* test_mode}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0

# RELEASED PIN ORDER
# The GPU top is built around the released pin order, so every signal pin
# goes back to the place that the committed pin order gives it. The placer's
# answer above depends on the netlist and would move pins after any change
# of the RTL. The power pins (M9) come from the grid.
set stream [open $::env(PIN_ORDER)]
set pins_fixed 0
foreach line [split [read $stream] "\n"] {
  if {[string match "#*" $line] || [string match "edge,*" $line] || $line eq ""} continue
  lassign [split $line ","] edge index port layer x y
  if {$layer eq "M9"} continue
  set size [expr {$layer eq $pin_layer_horizontal ? {0.084 0.024} : {0.024 0.084}}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -placed_status
  incr pins_fixed
}
close $stream
puts "released pin order: $pins_fixed signal pins placed"

# TAPS
# Rows stop 2 um short of every macro, and the tap distance keeps every cell
# within 15 um of a tap along its row.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# POWER GRID
# M1 and M2 rails, M5 and M6 straps as in the platform, M5 crossing the
# SRAMs' M4 supply stripes. M7 carries only the straps that join M6 to M8, at
# the pitch of the M8 and M9 mesh and denser over the lane buffers, and the
# block's supply pins are the M9 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set mesh_pitch 10.8
define_pdn_grid -name core -pins $power_pin_layer
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -layer M7 -width 0.288 -spacing 0.096 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing of the rule deck, so
# these connections take wider cut pitches.
add_pdn_connect -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each lane-buffer register file draws about 10 mA a rail within 8.4 x 28 um,
# which one core M5 strap and its two-cut vias cannot carry. So every one
# gets its own M5, M6 and M7 straps over its whole outline, joined to the M8
# mesh. The halo is zero, because the four grids of a lane block would
# otherwise trim each other where their halos overlap.
define_pdn_grid -name lane_buffer -macro -cells fakeregfile_64x64 -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid lane_buffer -layer M5 -width 0.216 -spacing 0.216 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid lane_buffer -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid lane_buffer -layer M7 -width 0.288 -spacing 0.096 -pitch 4.0 -offset 0.5
add_pdn_connect -grid lane_buffer -layers {M4 M5}
add_pdn_connect -grid lane_buffer -layers {M5 M6}
add_pdn_connect -grid lane_buffer -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lane_buffer -layers {M7 M8}

define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# CHECKPOINT
close $report
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# PLATFORM
set platform $::env(PLATFORM_DIR)
set design_top loris_mbr
set site asap7sc7p5t

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {R L SL} { file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set macro_masters {fakeregfile_64x64 fakeram_256x64 fakeram_256x128}
set macro_lefs [lmap macro $macro_masters { file join $platform lef $macro.lef }]

# LIBRARIES BY CORNER
# The SRAM views are typical only and serve every corner.
set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF
set corner_tag(typical) TT
# Library files by release. The platform's older SIMPLE RVT FF file is a
# link to a newer release, and a plain glob would read that library twice.
set library_release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
proc corner_libraries {corner} {
  global platform corner_tag macro_masters library_release
  set files {}
  foreach vt {RVT LVT SLVT} {
    dict for {group release} $library_release {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$corner_tag($corner)_nldm_$release.lib*]
    }
  }
  foreach macro $macro_masters {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

# LAYERS
# Signals stay on M2 to M7 (M1 only inside cells). M8 and M9 carry the
# supply mesh, which M7 joins to M6 with short straps.
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set power_pin_layer M9

# FLOORPLAN BANDS
# The west band and the flush band are fixed shares of the outline; the east
# band is as wide as the row of replay-cache macros.
set west_band 25.0
set flush_band_share 0.12
set macro_halo 2.0
set band_density_limit 0.75

# CELLS
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# Small-drive cells crowd the pins, DFFHQx4 and the asynchronous flops have
# no scan twin, and scan flops come only from the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# The scan flop that replaces each plain flop keeps D, CLK and QN.
set scan_flop_of {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains 16

# SESSION SET-UP
# Every stage after synthesis reads its libraries, the previous checkpoint
# and the constraints the same way.
proc read_timing_views {} {
  global corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_constraints {} {
  global platform
  set ::flow_test_pins_free 1
  read_sdc $::env(SDC_FILE)
  # Nets of more than 32 loads get a buffer tree planned by place before
  # timing repair. Repaired piece by piece for timing, the scan enable took
  # 13,547 buffers for its 32,712 loads.
  set_max_fanout 32 [current_design]
  source $platform/setRC.tcl
  # M8 and M9 have no resistance in the platform values, which stops the
  # power analysis, so they take the extraction rules' figures.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

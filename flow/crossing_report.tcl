source [file join [file dirname [info script]] config.tcl]

# One corner and one mode a session. With both corners loaded, the fast
# corner's paths can take the slow delays and hide a hold miss.
set corner $::env(CROSSING_CORNER)
set mode $::env(SIGNOFF_MODE)
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(IN_DB)
read_spef $::env(IN_SPEF)
set_thread_count $::env(THREADS)

# CONSTRAINTS
# Read as sign-off reads them, with the test pins under case analysis and the
# bound on the pin skew of the corner's role.
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# CROSSING PATHS
# The worst register-to-register path of each direction and check. Port
# paths are left out, because the only ports timed across the two clocks
# (scan_in[0] and scan_out[0] in functional mode) are static there. A
# direction that the mode does not time is written as none.
set report [open $::env(CROSSING_OUT) w]
puts $report "section $mode $corner"
foreach {launch capture} {cfg_clk clk clk cfg_clk} {
  foreach {side check} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      if {[string first / $start] >= 0 && [string first / $end] >= 0} {
        set worst $path
        break
      }
    }
    if {$worst eq ""} {
      puts $report "path $launch $capture $check none"
      continue
    }
    puts $report [format "path %s %s %s %.2f %s %s" $launch $capture $check [get_property $worst slack] $start $end]
    report_checks -from [get_pins $start] -to [get_pins $end] -path_delay $side -format full_clock_expanded -digits 2
  }
}
puts $report "end $mode $corner"
close $report

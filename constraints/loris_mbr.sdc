# MODE
# Sign-off names the mode in SIGNOFF_MODE; synthesis and layout use func.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
source [file join [file dirname [info script]] $sdc_mode.sdc]

# PIN SKEW BETWEEN CLK AND CFG_CLK
# The GPU top may drive cfg_clk early or late against clk by up to the bound
# of the corner, in ps. The timer uses an uncertainty set between two clocks
# instead of the common one, so each pair takes the common value plus the
# bound. The layout flow times both corners in one session and takes the
# larger bound.
set pin_skew_bounds {slow 21 fast 14}
set pin_skew [tcl::mathfunc::max {*}[dict values $pin_skew_bounds]]
if {[info exists ::env(SIGNOFF_ROLE)] && [dict exists $pin_skew_bounds $::env(SIGNOFF_ROLE)]} {
  set pin_skew [dict get $pin_skew_bounds $::env(SIGNOFF_ROLE)]
}
foreach {launch capture} {cfg_clk clk clk cfg_clk} {
  set_clock_uncertainty -setup [expr {$setup_uncertainty + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

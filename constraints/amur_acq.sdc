# MODE
# Sign-off names the mode in SIGNOFF_MODE. Synthesis and layout build for func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture mbist}} {
    error "amur_acq.sdc: unknown mode $mode"
}
set constraints [file dirname [info script]]

# CLOCKS AND CASE ANALYSIS
source [file join $constraints $mode.sdc]

# MARGINS
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORTS
source [file join $constraints ports.sdc]

# CROSSINGS
if {$mode in {func mbist}} {
    source [file join $constraints crossings.sdc]
}

# SHIFT
if {$mode eq "shift"} {
    source [file join $constraints shift_paths.sdc]
}

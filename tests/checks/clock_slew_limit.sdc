source [file join [file dirname [info script]] .. .. constraints amur_acq.sdc]

# CLOCK-PATH SLEW
# Far below what any tree reaches, so the clock slew check must fail on it.
set_max_transition 0.05 -clock_path [all_clocks]

source [file join [file dirname [file normalize [info script]]] handoff_timing.tcl]
set mode $::env(HANDOFF_MODE)

# SIGN-OFF CONSTRAINTS
# Read as the sign-off reads them, after the parasitics, so that the register
# taken for the mean clock arrival is found on the final wiring.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set output $handoff_dir/constraints/${top}_${mode}_$corner.sdc
write_sdc -digits 6 $output.draft

# PORT BUDGETS
# The written delays keep that register as their reference pin. Plain delays
# on the clock would lose the credit for the clock path that the register
# shares with the port's own register, up to 0.7 ns of hold in shift. The
# register's arrival is listed for a tool that takes no reference pin.
set handle [open $output.draft]
set written [split [read $handle] \n]
close $handle
set references [dict create]
foreach line $written {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}

set handle [open $output w]
puts $handle "# Amur-ACQ constraints for chip integration, mode $mode at the $corner corner."
puts $handle "# Written by flow/handoff_sdc.tcl from the final netlist and its parasitics."
puts $handle "# Port budgets count from the clock arrival at the register nearest the mean"
puts $handle "# (-reference_pin). At this corner that arrival is, early and late:"
dict for {clock pins} $references {
  dict for {pin unused} $pins {
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    puts $handle [format "#   %s at %s: %.6f %.6f ns" $clock $pin $early $late]
  }
}
puts $handle [join [lsearch -all -inline -not -glob $written #*] \n]
close $handle
file delete $output.draft

source [file join [file dirname [file normalize [info script]]] handoff_timing.tcl]
set mode $::env(HANDOFF_MODE)

# SIGN-OFF CONSTRAINTS
# Read as the sign-off reads them, after the parasitics, so that the register
# taken for the mean clock arrival is found on this corner's wiring. Only the
# sign-off's timer (OpenSTA in OpenROAD) has the inner commands with which the
# sign-off's procedure makes that choice; a timer without them falls back on a
# copy that ranks the registers otherwise and can take another register, whose
# arrival differs by more than the constraint check allows. So the files are
# written in OpenROAD, and a session without those commands stops here.
if {[info commands ::sta::set_input_delay_cmd] eq ""} {
  error "handoff_sdc.tcl: this timer lacks the sign-off procedure's inner commands; write the constraints in OpenROAD"
}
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
set rc [dict get {slow "maximum RC" typical "nominal RC" fast "minimum RC"} $corner]
puts $handle "# Amur-ACQ constraints for chip integration, mode $mode at the $corner corner."
puts $handle "# Written by flow/handoff_sdc.tcl from the final netlist and the SPEF of this"
puts $handle "# corner ($rc)."
puts $handle "# Port budgets count from the clock arrival at one register (-reference_pin):"
puts $handle "# the one that the sign-off constraints take as nearest the mean arrival,"
puts $handle "# chosen in the sign-off's timer on these parasitics. That timer reads the"
puts $handle "# register's late arrival for setup and its early arrival for hold, without"
puts $handle "# reconvergence credit, and so reaches the sign-off figures. A timer that"
puts $handle "# reads the early arrival for setup and the late one for hold, with credit"
puts $handle "# for the clock path shared with the port's own register, reads less slack"
puts $handle "# on these ports: the conservative reading. At this corner the register's"
puts $handle "# arrival is, early and late:"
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

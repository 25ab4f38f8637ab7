source [file join [file dirname [file normalize [info script]]] handoff_timing.tcl]

set name handoff_sdc
set corner [check_env $name CHECK_CORNER]
set sdc [check_env $name CHECK_SDC]
if {![file exists $sdc]} {
  check_abort $name "no constraints at $sdc"
}
load_handoff $name $corner

# CONSTRAINTS
# The sign-off constraints are read as the sign-off reads them. The hand-off
# file is read with nothing added, since it must stand alone.
set reference [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""}]
if {$reference} {
  set ::clock_tree_built 1
}
puts "CONSTRAINTS BEGIN"
read_sdc $sdc
puts "CONSTRAINTS END"
if {$reference} {
  set_propagated_clock [all_clocks]
}

# The register that the sign-off's procedure took for each port budget's
# reference, where the constraints call it.
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "REFERENCE [string map {, { }} $key]"
  }
}

puts "SLACK setup [worst_slack max]"
puts "SLACK hold [worst_slack min]"

# PARASITICS
# An output that drives no net, such as a spare cell's, or a net with no load,
# such as a tie whose loads a fix took, has no parasitics to carry, so it is
# counted apart from the unannotated drivers.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated} $annotation -> missing listed partial]} {
  set open 0
  foreach pin [regexp -all -inline {\S+} $listed] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq "" || $net eq "NULL"} {
      incr open
    } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
              && [llength [get_ports -quiet -of_objects $net]] == 0} {
      incr open
    }
  }
  puts "ANNOTATION [expr {$missing - $open}] $partial"
  puts "OPEN OUTPUTS $open"
}

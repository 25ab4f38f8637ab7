set ::clock_tree_built 1
set SIGNOFF_LIBERTY 1
set CORNERS [list $::env(SCENE_CORNER)]
set PARASITICS [dict create $::env(SCENE_CORNER) $::env(SCENE_SPEF)]
source flow/corners.tcl
source flow/clock_groups.tcl
set_propagated_clock [all_clocks]
layout_scene_timing

# PATHS THROUGH THE FIX
# The worst setup and hold slack through each net that the fix touched, and
# the worst path of each kind in full.
set handle [open $::env(ECO_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
set output [open $::env(SCENE_OUTPUT) w]
set report [open $::env(SCENE_OUTPUT).rpt w]
foreach name $names {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$net eq ""} { error "paths: no net $name" }
  set row [list $::env(SIGNOFF_MODE) $::env(SCENE_CORNER) $name]
  foreach side {max min} {
    set paths [find_timing_paths -through $net -path_delay $side -group_path_count 1]
    if {[llength $paths]} {
      lappend row [format %.4f [get_property [lindex $paths 0] slack]]
    } else {
      lappend row -
    }
  }
  puts $output [join $row \t]
}
foreach side {max min} {
  puts $report [with_output_to_variable text {
    report_checks -through [get_nets -quiet eco1_*] -path_delay $side -group_path_count 3 -digits 4
  }]
}
close $output
close $report

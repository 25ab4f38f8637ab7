set flow [file dirname [file normalize [info script]]]
set ::clock_tree_built 1
set CORNERS {slow fast typical}
set SIGNOFF_LIBERTY 1
source $flow/corners.tcl
source $flow/clock_groups.tcl
set_propagated_clock [all_clocks]
set summary [open $stage_dir/summary.txt w]

# PLACEMENT, ROUTING AND ANTENNAS
check_placement -verbose -report_file_name $stage_dir/placement.rpt
drt::check_drc -output_file $stage_dir/drc.rpt
set handle [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
set wiring [layout_wiring_faults]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "wiring_faults $wiring"

# DATABASE, DEF AND NETLIST
# Written ahead of the extraction, which drops the router's patches. The
# sign-off reads the DEF with the flow platform's technology LEF, whose via
# rule from Metal5 to TopMetal1 has another name than the kit's, so the
# generated vias are written out as fixed shapes.
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
puts [exec python3 $flow/def_vias.py $stage_dir/$top.def]
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $stage_dir/$top.v

# EXTRACTION
# The timer sees the extracted wires only once the SPEF is read back.
set parasitics [extract_corners $stage_dir/$top]
read_corner_parasitics $parasitics

# TIMING
# Every mode at slow and fast, each in a session of its own. This session
# has func alone, for the limits and the clocks, with typical for the clock
# slew.
time_scenes $stage_dir/$top.odb $parasitics
file copy -force $stage_dir/timing/func_slow/setup.rpt $stage_dir/timing/func_fast/hold.rpt $stage_dir
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_clock_latency -digits 3 > $stage_dir/latency.rpt
set handle [open $stage_dir/slacks.tsv]
set scenes [lmap line [lrange [split [string trim [read $handle]] \n] 1 end] { split $line \t }]
close $handle
proc scene_value {scenes mode corner column} {
  foreach scene $scenes {
    if {[lindex $scene 0] eq $mode && [lindex $scene 1] eq $corner} { return [lindex $scene $column] }
  }
  error "slacks.tsv: no $mode $corner"
}
puts $summary [format "setup_wns_slow_ns %.3f" [scene_value $scenes func slow 2]]
puts $summary [format "hold_wns_fast_ns %.3f" [scene_value $scenes func fast 3]]
puts $summary [format "capture_hold_wns_ns %.3f" [expr {min([scene_value $scenes capture slow 3], [scene_value $scenes capture fast 3])}]]
foreach {name column} {setup 2 hold 3} {
  puts $summary [format "%s_wns_all_ns %.3f" $name [tcl::mathfunc::min {*}[lmap scene $scenes { lindex $scene $column }]]]
  puts $summary [format "%s_tns_all_ns %.3f" $name [tcl::mathop::+ {*}[lmap scene $scenes { lindex $scene [expr {$column + 2}] }]]]
}

# CLOCKS
# Shift groups from their roots at fast, the SRAM clock lead at slow, and
# the slew at every clock sink at typical.
write_clock_groups $stage_dir/clock_groups.rpt
set slowest 0.0
foreach group {0 1 2 3} {
  foreach sink [clock_group_sinks $group] {
    with_output_to_variable text {report_slews -scenes typical -digits 4 [get_pins [lindex $sink 0]]}
    foreach value [regexp -all -inline {\d+\.\d+} $text] { set slowest [expr {max($slowest, $value)}] }
  }
}
puts $summary [format "clock_slew_typical_ns %.3f" $slowest]
set depths [lmap group {0 1 2 3} { group_depth $group fast }]
puts $summary [format "shift_group_mismatch_fast_ns %.3f" [expr {[tcl::mathfunc::max {*}$depths] - [tcl::mathfunc::min {*}$depths]}]]

# AREA
report_design_area > $stage_dir/area.rpt
set cell_area 0.0
set cells 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
close $summary

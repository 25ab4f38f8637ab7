set flow [file dirname [file normalize [info script]]]
set ::clock_tree_built 1

# SLOW AND FAST ON THEIR OWN PARASITICS
set CORNERS {slow fast}
set SIGNOFF_LIBERTY 1
source $flow/corners.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
read_corner_parasitics [dict remove [extract_corners $stage_dir/eco] typical]

# MACRO CLOCK TAPS
source $flow/clock_groups.tcl
puts "eco: [retap_macro_clocks 0.8 slow] macro clock taps moved"

# LOAD LIMITS
# The sign-off extraction read some long wires up to 7% heavier than the
# flow's nominal one (a report register's wire to its pin at 321 fF against
# 300). A cell's limit is 0.3 pF times its drive strength, so a driver
# loaded over 90% of it takes the next strength up.
set block [ord::get_db_block]
remove_fillers
set_max_capacitance [expr {0.9 * 0.3}] [current_design]
with_output_to_variable text {report_check_types -max_capacitance -violators}
set_max_capacitance 1000.0 [current_design]
set upsized 0
foreach {line pin cap} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $text] {
  if {[file dirname $pin] eq "."} {
    puts "eco: port $pin at [format %.3f $cap] pF left to the port constraints"
    continue
  }
  set name [string map {[ \\[ ] \\]} [file dirname $pin]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name for $pin" }
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> family strength]} continue
  if {$cap <= 0.9 * 0.3 * $strength} continue
  foreach larger {2 4 8 16} {
    if {$larger <= $strength || [[ord::get_db] findMaster ${family}_$larger] eq "NULL"} continue
    replace_cell $inst ${family}_$larger
    puts "eco: $name from $master to ${family}_$larger, [format %.3f $cap] pF"
    incr upsized
    break
  }
}

# SLEW LIMITS
# A few nets that cross a band row are routed longer than the repairs
# estimated, and sign-off read 2.55 ns of slew on one driven by a nor2b_1,
# against 2.507 ns. Each driver of a pin over 90% of that limit takes the
# next strength up.
set_max_transition [expr {0.9 * 2.507}] [current_design]
with_output_to_variable text {report_check_types -max_slew -violators}
set_max_transition 1000.0 [current_design]
set resized {}
foreach {line pin slew} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $text] {
  if {[file dirname $pin] eq "."} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]]
  if {$net eq ""} continue
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} continue
  set name [string map {[ \\[ ] \\]} [file dirname [get_full_name $driver]]]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $name in $resized || [$inst isDoNotTouch]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> family strength]} continue
  foreach larger {2 4 8 16} {
    if {$larger <= $strength || [[ord::get_db] findMaster ${family}_$larger] eq "NULL"} continue
    replace_cell $inst ${family}_$larger
    puts "eco: $name from $master to ${family}_$larger, [format %.3f $slew] ns of slew at $pin"
    lappend resized $name
    break
  }
}

detailed_placement
check_placement -verbose
global_route -congestion_report_file $stage_dir/congestion.rpt
layout_detailed_route 1800 -output_drc $stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ROUTE CHECK
set handle [open $stage_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts [format "eco: %d cells upsized, %d violations, %d antenna violations" $upsized $violations $antennas]

# DATABASE
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
if {$violations > 0} { error "detailed route left $violations violations, see $stage_dir/route_drc.rpt" }

# TIMING
# The routed result, extracted again and timed in every mode at slow and
# fast.
time_scenes $stage_dir/$top.odb [extract_corners $stage_dir/$top]

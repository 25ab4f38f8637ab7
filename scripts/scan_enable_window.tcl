source [file join [file dirname [file normalize [info script]]] check_design.tcl]
set_thread_count 4

set corner [check_env scan_enable_window CHECK_CORNER]
set ::env(SIGNOFF_MODE) shift
load_design scan_enable_window $corner
load_timing scan_enable_window

proc edge_arrival {pin transition source_edge min_max} {
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set iterator [$vertex path_iterator $transition $min_max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    set tag [split [string trim [$path tag]]]
    if {[lindex $tag 3] ne "clk" || [lindex $tag 4] ne $source_edge} {
      continue
    }
    set value [expr {[$path arrival] * 1e9}]
    if {$arrival eq "" || ($min_max eq "max" && $value > $arrival) || ($min_max eq "min" && $value < $arrival)} {
      set arrival $value
    }
  }
  $iterator finish
  return $arrival
}

report_checks -path_delay min_max -group_path_count 1 > /dev/null

# DELAYED CLOCKS
# The falling edge of each group's delayed clock at its root mux, with the
# late derate. It must be low before scan_en moves the mux.
set latest_fall 0.0
foreach group {0 1 2 3} {
  set data [get_pins "u_stagger.g_root\\\[$group\\\].u_mux.u_cell/A1"]
  set root [get_pins "u_stagger.g_root\\\[$group\\\].u_mux.u_cell/X"]
  set fall [edge_arrival $data fall v max]
  set rise [edge_arrival $data rise ^ max]
  if {$fall eq "" || $rise eq ""} {
    check_abort scan_enable_window "no clk arrival at [get_full_name $data]"
  }
  puts [format "GROUP %s %d delayed clock rises %.3f ns, falls %.3f ns after the rising edge of clk" $corner $group $rise $fall]
  set latest_fall [expr {max($latest_fall, $fall)}]
}

# SCAN ENABLE TREE
# scan_en is held by case analysis in shift; free it and time it from a
# tester edge at zero.
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
report_checks -path_delay min_max -group_path_count 1 > /dev/null

set select_pins [get_pins -quiet u_stagger.g_root*.u_mux.u_cell/S]
set enable_pins [concat [get_pins -quiet -hierarchical */SCE] $select_pins]
if {[llength $select_pins] != 4} {
  check_abort scan_enable_window "found [llength $select_pins] root mux select pins, not 4"
}
set select_early ""
foreach pin $select_pins {
  foreach transition {rise fall} {
    set value [edge_arrival $pin $transition ^ min]
    if {$value eq ""} {
      check_abort scan_enable_window "no scan_en arrival at [get_full_name $pin]"
    }
    if {$select_early eq "" || $value < $select_early} {
      set select_early $value
    }
  }
}
set enable_late 0.0
set enable_count 0
foreach pin $enable_pins {
  foreach transition {rise fall} {
    set value [edge_arrival $pin $transition ^ max]
    if {$value eq ""} {
      continue
    }
    incr enable_count
    set enable_late [expr {max($enable_late, $value)}]
  }
}
if {$enable_count == 0} {
  check_abort scan_enable_window "no scan_en arrival at any scan enable pin"
}
puts [format "SCAN_EN %s earliest at a root mux select %.3f ns, latest at a scan or gate enable %.3f ns (%d pin edges)" \
  $corner $select_early $enable_late $enable_count]
puts [format "WINDOW %s scan_en may move %.3f ns after a stopped low period begins at the earliest" \
  $corner [expr {$latest_fall - [get_property [get_clocks clk] period] - $select_early}]]

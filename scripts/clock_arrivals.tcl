source [file join [file dirname [file normalize [info script]]] check_design.tcl]
set_thread_count 4

set corner [check_env stagger CHECK_CORNER]
set output [check_env stagger CHECK_OUTPUT]
load_design stagger $corner
load_timing stagger

# GROUP ROOTS
set roots {}
foreach group {0 1 2 3} {
  set root [get_pins -quiet "u_stagger.g_root\\\[$group\\\].u_mux.u_cell/X"]
  if {$root eq ""} {
    check_abort stagger "no root mux for group $group"
  }
  lappend roots $root
}

# ARRIVALS
# Rising clk edge at each pin, early and late. The path tags name the corner,
# the clock and the source edge, for example "4 slow ^max clk ^ (clock prop)".
report_checks -path_delay min_max -group_path_count 1 > /dev/null

proc rise_arrival {pin min_max} {
  return [edge_arrival $pin rise ^ $min_max]
}

# Falling edges follow the falling edge of clk, half a period after the
# rising one, through the same non-inverting tree.
proc fall_arrival {pin min_max} {
  return [edge_arrival $pin fall v $min_max]
}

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

set handle [open $output w]
puts $handle "group\tpin\tcell\trole\tearly_ns\tlate_ns\tfall_early_ns\tfall_late_ns"
set period [expr {[get_property [get_clocks clk] period]}]
puts $handle "-\tclk\t-\tperiod\t$period\t$period\t-\t-"
foreach {pin kind group} [trace_clock_network $roots] {
  set instance [get_cells -of_objects $pin]
  set cell [get_property $instance ref_name]
  if {$kind eq "tree"} {
    set role tree
  } elseif {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    set role macro
  } elseif {[regexp {^sg13g2_dl[lh]} $cell]} {
    set role latch
  } else {
    set role flop
  }
  set early [rise_arrival $pin min]
  set late [rise_arrival $pin max]
  set fall_early -
  set fall_late -
  if {$role eq "flop"} {
    set fall_early [fall_arrival $pin min]
    set fall_late [fall_arrival $pin max]
  }
  foreach name {early late fall_early fall_late} {
    if {[set $name] eq ""} { set $name - }
  }
  puts $handle "$group\t[get_full_name $pin]\t$cell\t$role\t$early\t$late\t$fall_early\t$fall_late"
}

# BRANCH POINTS
# Group g and group g + 1 share the clock path up to the tap that feeds the
# delayed input of group g's root mux. Its early and late arrivals give the
# reconvergence pessimism that comparing the two groups must not count.
foreach group {0 1 2 3} {
  set tap [get_pins "u_stagger.g_root\\\[$group\\\].u_mux.u_cell/A1"]
  set early [rise_arrival $tap min]
  set late [rise_arrival $tap max]
  if {$early eq ""} { set early - }
  if {$late eq ""} { set late - }
  puts $handle "$group\t[get_full_name $tap]\t[get_property [get_cells -of_objects $tap] ref_name]\ttap\t$early\t$late\t-\t-"
}
close $handle
puts "ARRIVALS $corner $output"

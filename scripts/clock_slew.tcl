source [file join [file dirname [file normalize [info script]]] check_design.tcl]
set_thread_count 4

set corner [check_env clock_slew CHECK_CORNER]
set output [check_env clock_slew CHECK_OUTPUT]
load_design clock_slew $corner

# CLOCK-PATH LIMITS
# Every set_max_transition that the constraints run is recorded on its way
# to the timer, so that a limit built in a loop or a mode branch counts too.
set clock_limits {}
rename set_max_transition set_max_transition_recorded
proc set_max_transition {args} {
  set value ""
  set edges {rise fall}
  set clock_path 0
  set objects {}
  foreach word $args {
    switch -- $word {
      -clock_path { set clock_path 1 }
      -data_path { }
      -rise { set edges rise }
      -fall { set edges fall }
      default {
        if {$value eq "" && [string is double -strict $word]} {
          set value $word
        } else {
          lappend objects {*}$word
        }
      }
    }
  }
  if {$clock_path} {
    foreach object $objects {
      lappend ::clock_limits [get_name $object] $value $edges
    }
  }
  set_max_transition_recorded {*}$args
}

load_timing clock_slew
set handle [open $output w]
puts $handle "clock\tpin\tcell\tedge\tslew_ns\tlimit_ns"
foreach {clock value edges} $clock_limits {
  puts "LIMIT $clock $value $edges"
}
if {![llength $clock_limits]} {
  puts "LIMITS none"
  close $handle
  exit 0
}

# SLEWS
# Every pin of each limited clock's network, from its source pins, at this
# corner's late slew.
report_checks -path_delay max -group_path_count 1 > /dev/null
foreach {clock value edges} $clock_limits {
  set sources [get_property [get_clocks $clock] sources]
  if {$sources eq ""} {
    check_abort clock_slew "clock $clock has no source pin"
  }
  foreach {pin kind root} [trace_clock_network $sources] {
    if {[$pin is_top_level_port]} {
      set cell port
    } else {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    foreach edge $edges {
      set slew [get_property $pin slew_max_$edge]
      puts $handle "$clock\t[get_full_name $pin]\t$cell\t$edge\t$slew\t$value"
    }
  }
}
close $handle
puts "SLEWS $corner $output"

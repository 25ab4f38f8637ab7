source [file join [file dirname [file normalize [info script]]] handoff_timing.tcl]

set name handoff_liberty
set corner [check_env $name CHECK_CORNER]
set output [check_env $name CHECK_OUTPUT]
set view [check_env $name CHECK_LIBERTY]
if {![file exists $view]} {
  check_abort $name "no Liberty view at $view"
}
load_handoff $name $corner

# The timing view must read without a warning.
puts "VIEW BEGIN"
read_liberty $view
puts "VIEW END"

# PORT TIMING
# The block under the constraints that wrote its model, with the ports timed
# from zero delays on their clocks and the outputs loaded as the
# specification's budget loads them.
read_sdc [file join $check_root flow handoff_model.sdc]
set outputs [get_ports rpt_*]
set inputs [get_ports {smp_i* smp_q*}]
set_load 0.02 $outputs
set_output_delay 0.0 -clock clk $outputs
# The view's checks refer to the smp_clk pin. A delay on the clock of the mux
# output would start after that clock's source latency, 0.32 ns at slow.
set_input_delay 0.0 -clock smp_clk $inputs
set period [get_property [get_clocks smp_clk] period]

# The timer is run once before any pin property is read, which crashes on a
# graph that is not built yet.
puts "SLACK setup [worst_slack max]"

proc port_property {port property} {
  get_property [sta::get_port_pin_error port [get_ports $port]] $property
}

set handle [open $output w]
foreach port [lmap object $outputs { get_full_name $object }] {
  foreach edge {rise fall} {
    puts $handle [format "output %s %s %.6f %.6f" $port $edge \
      [port_property $port arrival_min_$edge] [port_property $port arrival_max_$edge]]
  }
}
foreach port [lmap object $inputs { get_full_name $object }] {
  foreach edge {rise fall} {
    puts $handle [format "input %s %s %.6f %.6f" $port $edge \
      [expr {$period - [port_property $port slack_max_$edge]}] [expr {-[port_property $port slack_min_$edge]}]]
  }
}
close $handle

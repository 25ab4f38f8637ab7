source [file join [file dirname [file normalize [info script]]] check_design.tcl]
set_thread_count 4

set corner [check_env ir_drop CHECK_CORNER typical]
set work [check_env ir_drop CHECK_WORK]
set supply [check_env ir_drop CHECK_SUPPLY 1.2]
load_design ir_drop $corner
load_timing ir_drop

# SHIFT ACTIVITY
# Every flop output toggles in half the shift cycles. The clocks toggle at
# their own period, and the logic between flops takes the propagated rate.
set shift_clock [get_clocks clk]
if {[get_property $shift_clock period] != 40.0} {
  check_abort ir_drop "the constraints give clk a period of [get_property $shift_clock period] ns, not the 40 ns of shift"
}
set flop_outputs {}
foreach instance [get_cells -hierarchical *] {
  set master [[sta::sta_to_db_inst $instance] getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_dl[lh]} [$master getName]]} {
    continue
  }
  if {[get_pins -quiet -of_objects $instance -filter "is_register_clock==1"] eq ""} {
    continue
  }
  lappend flop_outputs {*}[get_pins -of_objects $instance -filter "direction==output"]
}
if {![llength $flop_outputs]} {
  check_abort ir_drop "no flop found"
}
set_power_activity -input -activity 0.5 -clock $shift_clock
set_power_activity -pins $flop_outputs -activity 0.5 -clock $shift_clock
puts "FLOP_OUTPUTS [llength $flop_outputs]"
report_power > $work/power.rpt

# STATIC DROP
# Each rail is fed at the points of its sources file: x, y, size and volts.
foreach net {VDD VSS} voltage [list $supply 0.0] {
  set sources $work/sources_$net.txt
  if {![file exists $sources]} {
    check_abort ir_drop "no sources file $sources"
  }
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $sources -voltage_file $work/voltage_$net.csv -error_file $work/errors_$net.rpt
}
puts "IR_DONE"

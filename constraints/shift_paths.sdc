# Design-review finding LM-2: paths through clock gates that shift holds open
# or stopped, which never switch there.

# SRAM MACROS
# No exception is needed here. The gate in each SRAM wrapper takes !scan_en as
# its enable and a tied-off test enable, so case analysis stops every macro
# clock in shift and the timer checks no macro pin. A false path to the macro
# pins would match nothing.

# CLOCK GATES
# Every gate whose test enable is scan_en is held open through shift whatever
# its functional enable does: the unit gates of the top, the gates inside the
# units and the flop delay-line gates of the inverse pipeline. They are found
# by the source of their test enable, so that a gate at any depth is included
# and the SRAM wrappers' gates, whose test enable is tied off, are not. A gate
# in a late shift group enabled from an early one would otherwise fail shift
# hold by a stagger step (design-review findings LM-2 and R2-3).
set coarse_enables {}
foreach gate [get_cells -filter "ref_name =~ sg13g2_slgcp_*" *] {
  set test_pin [get_pins -of_objects $gate -filter "lib_pin_name == SCE"]
  foreach source [get_fanin -to $test_pin -flat -startpoints_only -trace_arcs all] {
    if {[get_full_name $source] eq "scan_en"} {
      lappend coarse_enables [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
    }
  }
}
if {![llength $coarse_enables]} {
  error "shift_paths.sdc: no clock gate with its test enable on scan_en"
}
set_false_path -to $coarse_enables

# SCAN FLOP DATA INPUTS
# While scan_en is high every scan flop takes its scan input, so no flop
# captures its functional D pin in shift. The kit's scan flop times D against
# the clock whatever its scan enable, and between shift groups these
# functional paths cross deliberate clock offsets of up to 21.5 ns. Scan data
# (SCD) keeps its setup and hold checks.
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdfrbpq*" *]
set_false_path -to [get_pins -of_objects $scan_flops -filter "name == D"]

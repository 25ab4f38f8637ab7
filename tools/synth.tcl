# Flat synthesis of amur_acq at the slow corner. The Makefile passes every
# input and setting through the environment (see tools.mk).

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Keep every register of the text under its own name and polarity, so that
# the equivalence check and sign-off pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $top -ignore_assertions {*}$parameters {*}$::env(SYNTH_RTL)

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# KIT CELLS OF THE WRAPPERS
# Clock gates, clock muxes and delay steps stay as placed, also where an
# enable is tied or a delay chain looks like a plain buffer. The wrappers name
# each such cell u_cell.
set placed {}
foreach cell [get_cells *u_cell] {
    if {[get_property $cell ref_name] in $::env(SYNTH_KEEP_CELLS)} {
        lappend placed $cell
    }
}
puts "keeping [llength $placed] instantiated kit cells"
set_dont_touch $placed

# SYNTHESIS
synthesize -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 10 > $out/estimate.txt
report_checks -path_count 10 -fields {slew cap fanout} > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt
report_self_check > $out/self_check.txt

# Design-review finding LM-2: paths through clock gates that shift holds open
# or stopped, which never switch there.

# SRAM MACROS
# No exception is needed here. The gate in each SRAM wrapper takes !scan_en as
# its enable and a tied-off test enable, so case analysis stops every macro
# clock in shift and the timer checks no macro pin. A false path to the macro
# pins would match nothing.

# COARSE CLOCK GATES
# The unit gates of the top and the flop delay-line gates of the inverse
# pipeline have their test enable on scan_en, which holds them open through
# shift whatever their functional enable does.
set coarse_enables [get_pins -regexp {u_[a-z_]+_gate\.u_cell/GATE}]
lappend coarse_enables {*}[get_pins {u_ifft.*g_flops.u_delay.u_clock_gate.u_cell/GATE}]
set_false_path -to $coarse_enables

# SCAN FLOP DATA INPUTS
# While scan_en is high every scan flop takes its scan input, so no flop
# captures its functional D pin in shift. The kit's scan flop times D against
# the clock whatever its scan enable, and between shift groups these
# functional paths cross deliberate clock offsets of up to 21.5 ns. Scan data
# (SCD) keeps its setup and hold checks.
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdfrbpq*" *]
set_false_path -to [get_pins -of_objects $scan_flops -filter "name == D"]

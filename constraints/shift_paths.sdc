# Design-review finding LM-2. The timer propagates clocks through clock gates
# that are stopped or held open in shift, and would time paths that never
# switch there.

# SRAM MACROS
# The clock gate in each SRAM wrapper stops the macro clock while scan_en is
# high, so no macro input is sampled in shift.
set macros [get_cells *.u_macro]
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter {direction == input}] {
    if {![string match *_CLK [get_full_name $pin]]} {
        lappend macro_inputs $pin
    }
}
set_false_path -to $macro_inputs

# For the same reason no macro output changes in shift.
set_false_path -from $macros

# COARSE CLOCK GATES
# The unit gates and the flop delay-line gates of the inverse pipeline have
# their test enable on scan_en, which holds them open through shift whatever
# their functional enable does.
set_false_path -to [get_pins {u_*_clock_gate.u_cell/GATE u_ifft.*g_flops.u_delay.u_clock_gate.u_cell/GATE}]

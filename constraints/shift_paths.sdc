# Design-review finding LM-2: paths through clock gates that shift holds open
# or stopped, which never switch there.

# SRAM MACROS
# No exception is needed here. The gate in each SRAM wrapper takes !scan_en as
# its enable and a tied-off test enable, so case analysis stops every macro
# clock in shift and the timer checks no macro pin. A false path to the macro
# pins would match nothing.

# COARSE CLOCK GATES
# The unit gates and the flop delay-line gates of the inverse pipeline have
# their test enable on scan_en, which holds them open through shift whatever
# their functional enable does.
set_false_path -to [get_pins {u_capture_gate.u_cell/GATE u_fft_gate.u_cell/GATE u_specmul_gate.u_cell/GATE u_ifft_gate.u_cell/GATE u_peak_gate.u_cell/GATE u_ifft.*g_flops.u_delay.u_clock_gate.u_cell/GATE}]

# MAIN CLOCK
create_clock -name clk -period 8.138 -waveform {0 4.069} [get_ports clk]

# SAMPLE CLOCK
create_clock -name smp_clk -period 122.07 -waveform {0 61.035} [get_ports smp_clk]

# The sample domain is clocked from the output of the test clock mux. Its
# main-clock input is off by case analysis, but the timer's clock network
# ignores case analysis and would give the sample registers two clocks, so
# the sample clock is taken again at the mux output.
create_generated_clock -name smp_clk_mux -combinational -source [get_ports smp_clk] \
    [get_pins u_smp_clock_mux.u_cell/X]

# CLOCKS
# The tester's shift clock on the main clock pin. The sample domain runs on
# it through the test clock mux, so smp_clk carries no clock.
create_clock -name clk -period 40.0 -waveform {0 20.0} [get_ports clk]

# CASE ANALYSIS
# Test mode selects the main clock for the sample domain and holds every
# internal reset off. Scan enable selects the staggered roots.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the BIST enable low through scan.
set_case_analysis 0 [get_ports mbist_en]

# CLOCKS
# The tester's capture clock on the main clock pin, at the shift rate. The
# sample domain runs on it through the test clock mux.
create_clock -name clk -period 40.0 -waveform {0 20.0} [get_ports clk]

# CASE ANALYSIS
# Test mode selects the main clock for the sample domain and holds every
# internal reset off. Scan enable low puts every root on the plain clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds the BIST enable low through scan.
set_case_analysis 0 [get_ports mbist_en]

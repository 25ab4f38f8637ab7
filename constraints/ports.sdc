# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the clock edge before.
source /opt/signoff/sdc.tcl

if {$mode in {func mbist}} {
    # SAMPLE PORT
    set sample_inputs [get_ports {smp_i* smp_q*}]
    set sample_clock [at_mean_arrival smp_clk_mux]
    set_input_delay {*}$sample_clock -max 50.0 $sample_inputs
    set_input_delay {*}$sample_clock -min 0.0 $sample_inputs

    # REPORT PORT
    set report_outputs [get_ports rpt_*]
    set main_clock [at_mean_arrival clk]
    set_output_delay {*}$main_clock -max 3.7 $report_outputs
    set_output_delay {*}$main_clock -min 0.0 $report_outputs

    # ASYNCHRONOUS PORTS
    # The host, the resets and the test controller run on no clock of ours.
    # A zero delay on clk keeps these pins in the timer's checks, and the
    # bounds of crossings.sdc time their paths.
    set_input_delay 0.0 -clock clk [get_ports {rst_n smp_rst_n reg_req reg_wr reg_addr* reg_wdata* mbist_en}]
    set_output_delay 0.0 -clock clk [get_ports {reg_ack reg_rdata* mbist_done mbist_fail}]

    # SCAN PORTS
    # Their budget holds in shift and capture. Here scan_en is low and the
    # chains carry nothing, so a zero delay only keeps them in the checks.
    set_input_delay 0.0 -clock clk [get_ports scan_in*]
    set_output_delay 0.0 -clock clk [get_ports scan_out*]
} else {
    # TESTER
    # The tester drives and strobes every pin on the main clock.
    set test_inputs [all_inputs -no_clocks]
    set test_outputs [all_outputs]
    set tester_clock [at_mean_arrival clk]
    set_input_delay {*}$tester_clock -max 16.0 $test_inputs
    set_input_delay {*}$tester_clock -min 0.0 $test_inputs
    set_output_delay {*}$tester_clock -max 16.0 $test_outputs
    set_output_delay {*}$tester_clock -min 0.0 $test_outputs
}

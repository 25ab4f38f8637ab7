# CLOCKS AND CASE ANALYSIS
source [file join [file dirname [file normalize [info script]]] .. constraints func.sdc]
set_propagated_clock [all_clocks]

# ASYNCHRONOUS PINS
# The host, the resets and the test controller run on no clock of the block,
# and the scan pins carry nothing in func. Their paths are cut, so that the
# model gives these pins no arc and the chip bounds them on its own side.
set_false_path -from [get_ports {rst_n smp_rst_n reg_req reg_wr reg_addr* reg_wdata* mbist_en scan_in*}]

# The model leaves out exceptions given with -to or -through, so the paths to
# the asynchronous outputs are cut at their output buffers instead. Each
# port's net carries the port's name.
set_disable_timing [get_cells -of_objects [get_nets {reg_ack reg_rdata* mbist_done mbist_fail scan_out*}]]

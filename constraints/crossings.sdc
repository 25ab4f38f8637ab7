# Every path below crosses between clk and the sample clock or comes from a
# pin without a clock. Each is bounded to 8 ns without clock latency, and its
# hold check is dropped, because the receiving side waits for a synchronizer.

# REGISTER PORT
# The host raises reg_req on its own clock. It reaches only its two-flop
# synchronizer in the register unit.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports reg_req]
set_false_path -hold -from [get_ports reg_req]

# Direction, address and write data are stable while reg_req is high and are
# read only after the synchronized request.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {reg_wr reg_addr* reg_wdata*}]
set_false_path -hold -from [get_ports {reg_wr reg_addr* reg_wdata*}]

# The host samples reg_ack through its own synchronizer, and takes reg_rdata
# only while reg_ack is high, when it is stable.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {reg_ack reg_rdata*}]
set_false_path -hold -to [get_ports {reg_ack reg_rdata*}]

# RESETS
# Both resets are asserted without a clock and released through two-flop
# synchronizers in their own domains.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n smp_rst_n}]
set_false_path -hold -from [get_ports {rst_n smp_rst_n}]

# Each domain asks the other to clear its side of the sample FIFO through a
# request that a two-flop synchronizer takes in.
set_max_delay 8.0 -ignore_clock_latency -to [get_pins {u_capture.main_reset_sync.sync_stage1*/D u_capture.sample_reset_sync.sync_stage1*/D}]
set_false_path -hold -to [get_pins {u_capture.main_reset_sync.sync_stage1*/D u_capture.sample_reset_sync.sync_stage1*/D}]

# SAMPLE FIFO
# The write pointer crosses in Gray code, one bit a step, into one two-flop
# synchronizer a bit.
set_max_delay 8.0 -ignore_clock_latency -to [get_pins {u_capture.gray_sync*.pointer_sync.sync_stage1*/D}]
set_false_path -hold -to [get_pins {u_capture.gray_sync*.pointer_sync.sync_stage1*/D}]

# A FIFO entry (word and sample count) is written on the same smp_clk edge as
# the pointer step that shows it. The step passes the two synchronizer flops
# and then write_gray_late and write_gray_seen, and a pop loads the entry on
# the clk edge after write_gray_seen: at least four clk periods after the
# first edge that can take the step, against the entry's bound of 8 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_capture.sample_side.fifo_word* u_capture.sample_side.fifo_count*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_capture.sample_side.fifo_word* u_capture.sample_side.fifo_count*}] -to [get_clocks clk]

# MEMORY BIST
# The test controller raises mbist_en on its own clock. It reaches only its
# two-flop synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports mbist_en]
set_false_path -hold -from [get_ports mbist_en]

# The controller reads mbist_done and mbist_fail as levels on its own clock.
# Both hold while mbist_en stays high.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {mbist_done mbist_fail}]
set_false_path -hold -to [get_ports {mbist_done mbist_fail}]

# SCAN PORTS
# With scan_en low, scan_in reaches only scan inputs that no flop selects,
# and scan_out only follows the last flop of its chain. The tester drives and
# reads both in shift, where they have the tester's budget, so here they are
# bounded like the other pins that no clock of ours times.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Amur-ACQ compact, the specification's limits for the level amur_acq_compact (release 2.0: the whole block, flat,
# with the RTL of release 1.4, laid out again in an outline 17% smaller than that of releases 1.1 to 1.4)

kind = "block"
kit = "ihp-sg13g2"

# planned at about 33,000 cells; this ceiling is twice that, since synthesis settings alone move the count by half
# (trial synthesis at B = 2 gave 61,663 logic cells, and the planned size was corrected to about 62,000)
cells = 66000

[limits]
# 2% per rail at 1.25 times the search phase's power; static drop is linear in the load current,
# so the bar at the search phase's own power is 2 / 1.25 = 1.6%
ir_drop_pct = 1.6

[power]
# the search phase of the workload run
from_ns = "search_start_ns"
to_ns = "search_end_ns"

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
# longest bound on a clock-domain crossing or an asynchronous input
max_delay_ns = 8.0

# CLOCKS

# main clock, 122.88 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

# scan shift and capture at 25 MHz on the main clock pin
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# sample clock from the RF front end, 8.192 MHz
[[timing.clock]]
name = "smp_clk"
modes = ["func", "mbist"]
period_ns = 122.07
uncertainty_ns = [0.05, 0.25]

# any other clock
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# PORTS

# sample port, west
[[timing.port]]
name = ["smp_i*", "smp_q*"]
modes = ["func", "mbist"]
input_ns = [0.0, 50.0]

# report port, east
[[timing.port]]
name = ["rpt_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.7]

# in shift and capture the tester drives and strobes every pin, so the scan pins' budget holds for all
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT

# sustained snapshot period with 294 hypotheses at B = 2: 301,056 + 114,688 / 2 cycles, 2.92 ms at 122.88 MHz
[[goal]]
figure = "bench_snapshot_cycles"
max = 358810

# OUTLINE

# a 2:1 rectangle of at most 5,195,000 um2, about 3,223 um by 1,612 um: 17% under the 6,259,005 um2 of releases 1.1 to 1.4,
# and 65% utilization of release 1.3's standard cells and macros (3,335,822 um2)
[[goal]]
figure = "die_area_um2"
max = 5195000

# DERIVATIVE TARGETS

# search-window power: release 1.3 read 124.9 mW; a layout of this RTL moved it by 2.2 mW from release 1.2 to 1.3,
# and the smaller outline shortens only trunk and long wires, so the bar is 1.3's figure plus about 1.7%
[[goal]]
figure = "power_mw"
max = 127.0

# setup margin at the slow corner in the modes of the main clock's period (release 1.3: +0.732 ns)
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.5

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min = 0.5

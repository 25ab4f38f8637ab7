set flow [file dirname [file normalize [info script]]]
set ::clock_tree_built 1

# FAST CORNER ALONE
# The branches are timed on the session's own model of the routed wires, as
# the stagger check's session has it. Parasitics that this extraction writes
# and the timer reads back gave the units of group 0 equal arrivals at fast,
# where the check found them 0.17 ns apart.
set CORNERS {fast}
set TEST_MODES {capture}
source $flow/corners.tcl
source $flow/hold_margin.tcl
source $flow/clock_groups.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# SHIFT GROUP BRANCHES AND ROOTS
remove_fillers
set ::macro_clock_buffers 0
puts "macro clocks: [flatten_macro_clocks sg13g2_buf_8] pins moved onto their gates"
# Branches are brought within 0.01 ns of the latest mean. With 0.04 ns,
# group 3's late arrivals spread 0.170 ns at fast in the outline of release
# 1.1, where its delay-line branches arrive up to 0.05 ns after their mean.
balance_group_branches sg13g2_buf_2 clkbalance 0.01 0
# The trim's limit is 0.08 ns on this session's model: the stagger check,
# on the extracted wires after routing, read 0.04 ns more (0.151 ns at 0.12).
trim_group_spread sg13g2_buf_2 clktrim 0.08
trim_leaf_spread sg13g2_buf_2 clkleaf 0.08
deepen_group_roots sg13g2_buf_2 clkbalanceroot 0
detailed_placement
check_placement -verbose
global_route -congestion_report_file $stage_dir/congestion.rpt
layout_detailed_route 1800 -output_drc $stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
puts "shift groups after balance: [lmap group {0 1 2 3} { format %.3f [group_depth $group fast] }] ns deep at fast"

# HOLD
# Later clocks on some branches take hold slack from the paths into them.
# Capture mode is timed beside func, because the scan paths into the sample
# domain are timed on clk in test modes alone: one such hop came to +0.046 ns
# at sign-off once the branches had moved.
layout_repair_routed $EXTRACTION_RULES $HOLD_MARGIN 0.0
layout_detailed_route 1800 -output_drc $stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ROUTE CHECK
set handle [open $stage_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "balance route: $violations violations, $antennas antenna violations"

# DATABASE
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
if {$violations > 0} { error "detailed route left $violations violations, see $stage_dir/route_drc.rpt" }

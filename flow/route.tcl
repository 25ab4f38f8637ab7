set flow [file dirname [file normalize [info script]]]
set ::clock_tree_built 1
set TEST_MODES {capture}
source $flow/corners.tcl
source $flow/hold_margin.tcl
source $flow/clock_groups.tcl
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# Signals from Metal2 to TopMetal1, with Metal1 for pin access. TopMetal2
# belongs to the chip.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# An overflow that the router cannot clear stops the run.
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $stage_dir/global_route_timing.rpt
report_worst_slack -min >> $stage_dir/global_route_timing.rpt

# REPAIR ON GLOBAL ROUTES
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
if {$setup_slack < $SETUP_MARGIN || $hold_slack < 0} {
  global_route -start_incremental
  if {$setup_slack < $SETUP_MARGIN} { repair_timing -setup -setup_margin $SETUP_MARGIN }
  repair_timing -hold -hold_margin $HOLD_MARGIN
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
  estimate_parasitics -global_routing
}

# ANTENNAS
# Diodes where long wires meet gates, with 10% below the ratio limits.
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose

# DETAILED ROUTE
# A route that ends with violations, after its iterations or an hour, stops
# the run.
layout_detailed_route 3600 -output_drc $stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS AFTER ROUTING
# Up to two more rounds of repair and routing for what the route left.
for {set round 0} {$round < 2 && [check_antennas -report_file $stage_dir/antenna.rpt] > 0} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_placement
  check_placement
  layout_detailed_route 1800 -output_drc $stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# SHIFT GROUP ROOTS ON ROUTED WIRES
# The tree stage matches the group trees on estimates, and once routed one
# group came out 0.14 ns deeper than the others at fast. The roots are
# matched again on the extracted clock, and the new root buffers routed.
proc read_extraction {path} {
  extract_parasitics -ext_model_file $::EXTRACTION_RULES
  write_spef $path
  read_spef $path
}
read_extraction $stage_dir/routed.spef
deepen_group_roots sg13g2_buf_2 clkroute 0
detailed_placement
global_route -congestion_report_file $stage_dir/congestion_roots.rpt
layout_detailed_route 1800 -output_drc $stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
read_extraction $stage_dir/routed.spef
puts "shift groups after routing: [lmap group {0 1 2 3} { format %.3f [group_depth $group fast] }] ns deep at fast"

# REPAIR ON EXTRACTED WIRES
layout_repair_routed $EXTRACTION_RULES $HOLD_MARGIN $SETUP_MARGIN
layout_detailed_route 1800 -output_drc $stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# FILL
# Plain fill cells only, since the decap cells break Metal1 spacing.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ROUTE CHECK
set handle [open $stage_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "detailed route: $violations violations, $antennas antenna violations"

# DATABASE
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
if {$violations > 0} { error "detailed route left $violations violations, see $stage_dir/route_drc.rpt" }

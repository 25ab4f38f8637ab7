set flow [file dirname [file normalize [info script]]]
source $flow/corners.tcl
source $flow/clock_groups.tcl

# WRAPPER CELLS
# The clock gates, clock muxes and delay steps that the wrappers place stay
# as they are.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $::env(WRAPPER_CELLS) && [string match *u_cell [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

# PORT BUFFERS
# Every port gets a buffer of its own. The inputs under case analysis
# (scan_en, test_mode) get theirs by hand, since buffer_ports leaves them out.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name "${port}_buffer" -net_name "${port}_buffered"
}

# TIE CELLS
# The test enables of the 14 SRAM clock gates sat on one tie-low cell, whose
# net spans the die: sign-off read 2.89 ns of slew at slow against 2.507.
layout_split_ties

# PLACEMENT REPAIR
# Slew, load and the fanout limit of 8, on scan_en and test_mode too.
estimate_parasitics -placement
layout_repair_design
detailed_placement

# CLOCK TREE
# Built at the slow corner, with leaf clusters of 8 for the fanout limit. A
# skew limit of 0 builds a balanced tree that later repairs keep, so the
# macro clocks can be moved ahead of it by hand.
layout_clock_tree -sink_clustering_size 8 -distance_between_buffers 160
report_cts -out_file $stage_dir/cts.rpt
estimate_parasitics -placement

# SRAM CLOCKS
# The macro clock pins are aimed 0.8 ns ahead of the registers around them at
# the slow corner. That is the read path's margin, and most of the hold that
# the macro inputs ask for. In the compact layout an aim of 0.5 ns left band
# 5's macro launching 0.35 ns after its read registers once the late and
# early derates of the two branches were counted, and the read at +0.38 ns.
# The tap's buffer drives up to 1 mm of wire to the macro's gate: a strong
# one keeps the edge at the gate sharp, where a buf_4 gave a 0.36 ns slew
# and cost 0.7 ns with the gate behind it.
set registers [concat {*}[lmap group {0 1 2 3} { group_registers $group }]]
advance_macro_clocks 0.8 $registers sg13g2_buf_16 0.12
detailed_placement

# SHIFT GROUP ROOTS
join_group_roots
estimate_parasitics -placement
deepen_group_roots sg13g2_buf_2 clkroot 1

# SHIFT GROUPS
# The four trees below the stagger roots are matched within 0.15 ns at the
# fast corner, measured from each root.
set depths [lmap group {0 1 2 3} { group_depth $group fast }]
set mismatch [expr {[tcl::mathfunc::max {*}$depths] - [tcl::mathfunc::min {*}$depths]}]
puts [format "shift groups: %s ns deep at fast, %.3f ns apart" [lmap depth $depths { format %.3f $depth }] $mismatch]
if {$mismatch > 0.15} { error "shift group trees differ by [format %.3f $mismatch] ns at fast" }
write_clock_groups $stage_dir/clock_groups.rpt

# PORT BUDGETS
# The constraints are read again, so that the port delays count from the
# mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Setup at slow and hold at fast, with 0.05 ns of hold margin. The SRAM
# inputs ask for 0.1 ns, so their clock pins carry another 0.05 ns of hold
# uncertainty in the layout alone.
source $flow/hold_margin.tcl
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $stage_dir/timing.rpt
report_tns -max >> $stage_dir/timing.rpt
report_worst_slack -min >> $stage_dir/timing.rpt
report_tns -min >> $stage_dir/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $stage_dir/hold.rpt
report_clock_latency -digits 3 > $stage_dir/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_design_area > $stage_dir/area.rpt

write_db $stage_dir/$top.odb

# PLACEMENT REPAIR
# The nets of ports under case analysis (scan_en, test_mode) get buffer
# trees too, which laypnr otherwise leaves with all their loads.
proc layout_repair_design {} {
  repair_design -case_ports
}

# CLOCK TREE
# A skew limit of 0 builds a balanced tree without skew on purpose, and later
# repairs leave the tree as it is.
proc layout_clock_tree {args} {
  clock_tree_synthesis {*}$args -max_skew 0
}

# ESTIMATES
proc layout_estimate_rules {rules} {
  set_extraction_rules_file $rules
}

# ROUTING
proc layout_detailed_route {seconds args} {
  detailed_route {*}$args -droute_time_limit $seconds
}

# Setup, hold and limits repaired on extracted wires, with rerouting of what
# changed and rounds that lose undone.
proc layout_repair_routed {rules hold_margin setup_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] -hold_margin $hold_margin -setup_margin $setup_margin
}

# CHECKS
# Opens, dead ends and loops of the wiring, found by metal alone.
proc layout_wiring_faults {} {
  check_wiring
}

# EXTRACTION ENGINE
# With the same rules, the present engine reads 3% more capacitance than the
# sign-off extraction, most of it on nets under 2 fF. The engine of commit
# e6c046fa reads func setup at slow within 4 ps of a session on sign-off's
# own SPEF.
proc layout_extraction_engine {} {
  set_extraction_version e6c046fa
}

# SCENE TIMING
# The stagger root muxes carry clk on both inputs. Sign-off times such inputs
# one at a time; the timer takes them as switching together unless told.
proc layout_scene_timing {} {
  set_joint_inputs 0
}

# TIE CELLS
# Every load of a tie cell gets its own tie, those under dont_touch too (the
# test enables of the SRAM wrappers' clock gates), which the plain repair
# leaves on one tie across the die.
proc layout_split_ties {} {
  repair_tie_fanout -dont_touch_loads
}

set flow [file normalize flow]
source $flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set stage_dir $::env(STAGE_DIR)
set top $::env(TOP)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(STAGE_INPUT)

# HELD WIRING
# Every net but the fix's is special here, so the router sees its wires as
# fixed shapes and routes the fix's nets alone.
set routed {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} { lappend routed [$net getName] }
}
puts "route: [llength $routed] nets to route"

# ROUTING
set_routing_layers -signal $MIN_ROUTING_LAYER-Metal5
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
layout_detailed_route 1800 -output_drc $stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

write_def $stage_dir/routed.def

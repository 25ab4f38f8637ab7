# Hand-off views of the final block for one corner: Liberty timing model, and
# with the slow corner the abstract LEF. Each corner runs in a session of its
# own, since with several corners loaded a view takes the slow delays.
set flow [file dirname [file normalize [info script]]]
set corner $::env(HANDOFF_CORNER)
set CORNERS [list $corner]
set ::clock_tree_built 1
source $flow/corners.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -corner $corner $stage_dir/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $stage_dir/$top.lef
}

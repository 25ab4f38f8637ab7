set flow [file dirname [file normalize [info script]]]
set top $::env(TOP)
set handoff_dir $::env(STAGE_DIR)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)

# CORNER
# One corner a session. With several loaded, a generated clock and a timing
# model mix their delays, and the fast model gets the slow clock-to-output.
# Each corner is timed on its own parasitics, as sign-off times it: slow on
# maximum RC, fast on minimum RC, typical on nominal RC.
switch $corner {
  slow {
    set libraries [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
    set parasitics ${top}_slow.spef
  }
  typical {
    set libraries [concat $::env(CELL_LIB_TYPICAL) $::env(MACRO_LIBS_TYPICAL)]
    set parasitics $top.spef
  }
  fast {
    set libraries [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)]
    set parasitics ${top}_fast.spef
  }
  default { error "handoff_timing.tcl: unknown corner $corner" }
}
define_corners $corner

# NETLIST AND PARASITICS
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $libraries { read_liberty $lib }
set final_dir $::env(HANDOFF_FINAL)
read_verilog $final_dir/$top.v
link_design $top
read_spef $final_dir/$parasitics
puts "PARASITICS $corner [file join $final_dir $parasitics]"

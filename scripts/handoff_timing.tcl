source [file join [file dirname [file normalize [info script]]] check_design.tcl]
set_thread_count 4

# HAND-OFF NETLIST
# The netlist and its parasitics at one corner, read as a chip team would
# read them.
proc load_handoff {name corner} {
  set netlist [check_env $name CHECK_NETLIST]
  set spef [check_env $name CHECK_SPEF]
  foreach file [list $netlist $spef] {
    if {![file exists $file]} {
      check_abort $name "no file $file"
    }
  }
  read_lef $::TECH_LEF
  read_lef $::SC_LEF
  foreach lef $::ADDITIONAL_LEFS { read_lef $lef }
  foreach lib [corner_libraries $corner] {
    if {![file exists $lib]} {
      check_abort $name "no Liberty view $lib"
    }
    read_liberty $lib
  }
  read_verilog $netlist
  link_design [check_env $name CHECK_CELL]
  read_spef $spef
}

proc worst_slack {side} {
  format %.6f [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# LAYOUT SETTINGS
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
if {![info exists ::env(PDK_ROOT)]} {
  set ::env(PDK_ROOT) /opt/pdk
}
set check_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $check_root flow settings.tcl]

proc check_abort {name message} {
  puts "FAIL $name: $message"
  exit 1
}

proc check_env {name key {default ""}} {
  if {[info exists ::env($key)] && $::env($key) ne ""} {
    return $::env($key)
  }
  if {$default eq ""} {
    check_abort $name "$key is not set"
  }
  return $default
}

# LIBERTY OF A CORNER
# The settings list the slow views only. The other corners are the same
# files with the corner's suffix, and the SRAM macros have their fast view
# at -55 C where the cells have it at -40 C.
proc corner_libraries {corner} {
  set libraries {}
  foreach lib $::SLOW_LIB_FILES {
    switch $corner {
      slow { }
      typical { set lib [string map {slow_1p08V_125C typ_1p20V_25C} $lib] }
      fast {
        set lib [string map {slow_1p08V_125C fast_1p32V_m40C} $lib]
        if {[string match *RM_IHPSG13* $lib]} {
          set lib [string map {m40C m55C} $lib]
        }
      }
      default { return -code error "unknown corner $corner" }
    }
    lappend libraries $lib
  }
  return $libraries
}

# DESIGN
# One corner a session, so that every query below answers for that corner.
proc load_design {name corner} {
  set def [check_env $name CHECK_DEF]
  if {![file exists $def]} {
    check_abort $name "no layout at $def"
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
  read_def $def
  return $def
}

# CONSTRAINTS AND PARASITICS
# A SPEF given in CHECK_SPEF is read as it is. A routed layout without one is
# extracted with the platform's rules, and a placed one is estimated.
proc load_timing {name} {
  set sdc [check_env $name CHECK_SDC [file join $::check_root constraints amur_acq.sdc]]
  if {![file exists $sdc]} {
    check_abort $name "no constraints at $sdc"
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $::SET_RC_TCL

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file exists $::env(CHECK_SPEF)]} {
      check_abort $name "no parasitics at $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
    set parasitics "read from $::env(CHECK_SPEF)"
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
    set parasitics extracted
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  puts "PARASITICS $parasitics"
  return $parasitics
}

# CLOCK NETWORK
# Every pin reached from the roots through cells that pass a clock on
# (buffers, inverters, muxes, delay cells and clock gates), down to the clock
# pins of registers and macros. Returns a flat list of pin, kind, root index,
# where kind is sink or tree.
proc trace_clock_network {roots} {
  set result {}
  set seen [dict create]
  set index 0
  foreach root $roots {
    set queue [list $root]
    while {[llength $queue]} {
      set driver [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set driver_name [get_full_name $driver]
      if {[dict exists $seen $driver_name]} {
        continue
      }
      dict set seen $driver_name 1
      lappend result $driver tree $index
      if {[$driver is_top_level_port]} {
        set bterm [[ord::get_db_block] findBTerm $driver_name]
        set net [get_nets -quiet [[$bterm getNet] getName]]
      } else {
        set net [get_nets -quiet -of_objects $driver]
      }
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set load_name [get_full_name $load]
        if {[dict exists $seen $load_name]} {
          continue
        }
        dict set seen $load_name 1
        if {[get_property $load is_register_clock]} {
          lappend result $load sink $index
          continue
        }
        set instance [get_cells -of_objects $load]
        set outputs [get_pins -quiet -of_objects $instance -filter "direction==output"]
        if {$outputs eq ""} {
          continue
        }

        # A clock reaching a register or macro on another pin (a second clock
        # pin of a macro, say) ends there, so the trace never enters data logic.
        set master [[sta::sta_to_db_inst $instance] getMaster]
        if {[$master isBlock] || [get_pins -quiet -of_objects $instance -filter "is_register_clock==1"] ne ""} {
          lappend result $load sink $index
          continue
        }
        lappend result $load tree $index
        foreach output $outputs {
          lappend queue $output
        }
      }
    }
    incr index
  }
  return $result
}

# SHIFT GROUPS
# The sinks under each root of the stagger, found by walking the clock
# network forward through buffers, inverters and clock gates. The sample
# clock mux is left out, since func mode takes its other input.
proc clock_group_sinks {group} {
  set block [ord::get_db_block]
  set root [$block findInst "u_stagger.g_root\\\[$group\\\].u_mux.u_cell"]
  set pending [list [[$root findITerm X] getNet]]
  set sinks {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || ([string match sg13g2_slgcp_* $master] && $pin eq "CLK")} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } elseif {![string match sg13g2_mux2_* $master]} {
        lappend sinks [list "[$inst getName]/$pin" [[$inst getMaster] isBlock]]
      }
    }
  }
  return $sinks
}

# Clock arrival at a pin, midway between early and late, as sign-off takes it.
proc clock_arrival {pin scene {clock clk}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin]}
  if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# {count min mean max} of the arrivals of some pins.
proc arrival_spread {pins scene} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return {0 0 0 0} }
  list [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

# The registers of a group, and the mean depth of its tree from the root.
proc group_registers {group} {
  set pins {}
  foreach sink [clock_group_sinks $group] {
    lassign $sink pin is_macro
    if {!$is_macro} { lappend pins $pin }
  }
  return $pins
}

proc group_depth {group scene} {
  set root "u_stagger.g_root\\\[$group\\\].u_mux.u_cell/X"
  lassign [arrival_spread [group_registers $group] $scene] count low mean high
  expr {$mean - [clock_arrival $root $scene]}
}

# Registers and macros of each group, at each corner, into a report.
proc write_clock_groups {path} {
  set handle [open $path w]
  foreach group {0 1 2 3} {
    set registers {}
    set macros {}
    foreach sink [clock_group_sinks $group] {
      lassign $sink pin is_macro
      if {$is_macro} { lappend macros $pin } else { lappend registers $pin }
    }
    foreach scene {slow fast} {
      foreach kind {registers macros} {
        lassign [arrival_spread [set $kind] $scene] count low mean high
        puts $handle [format "group %d %-4s %-9s %5d  min %6.3f  mean %6.3f  max %6.3f" $group $scene $kind $count $low $mean $high]
      }
    }
  }
  close $handle
}

# SRAM CLOCK ADVANCE
# Each macro's wrapper gate is moved up its unit's tree, past buffers and
# pairs of inverters, until the macro's clock pin leads the mean register
# arrival by the advance at the slow corner. A buffer beside the new driver
# takes the wire to the gate, so that the other loads of that net keep their
# timing. A tree buffer left without a load goes.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc tree_parent {net} {
  set driver [clock_driver $net]
  if {$driver eq ""} { return "" }
  set inst [$driver getInst]
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} { return "" }
  return [[$inst findITerm A] getNet]
}

proc inverts {net} {
  set driver [clock_driver $net]
  expr {$driver ne "" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]}
}

# Sinks on a clock net, against the library's fanout limit of 8.
set ::CLOCK_FANOUT_LIMIT 8
proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

proc drop_idle_buffer {net} {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} return
  set inst [[clock_driver $net] getInst]
  if {![string match clkbuf* [$inst getName]]} return
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  drop_idle_buffer $input
}

# The first macro clock pin below a net, through the tree's buffers.
proc macro_clock_pin {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf* [$inst getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set pin [macro_clock_pin [$out getNet]]
          if {$pin ne ""} { return $pin }
        }
      }
    }
  }
  return ""
}

proc advance_macro_clocks {advance registers cell buffer_delay} {
  set block [ord::get_db_block]
  lassign [arrival_spread $registers slow] count low mean high
  set target [expr {$mean - $advance}]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set macro_pin [macro_clock_pin [[$inst findITerm GCLK] getNet]]
    if {$macro_pin ne ""} { lappend gates [list $inst $macro_pin] }
  }
  # The macros whose read registers lead them least choose first, since the
  # top nets of a unit gate's subtree have room for only a few taps.
  set ranked {}
  foreach gate $gates {
    lassign $gate inst macro_pin
    set macro [lindex [split $macro_pin /] 0]
    set registers {}
    foreach pin [get_fanout -from [get_pins -quiet "$macro/*_DOUT*"] -endpoints_only -flat] {
      set clock_pin "[string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]/CLK"
      if {[llength [get_pins -quiet $clock_pin]]} { lappend registers $clock_pin }
    }
    lassign [arrival_spread [lsort -unique $registers] slow] read_count read_low read_mean
    set lead [expr {$read_count ? $read_mean - [clock_arrival $macro_pin slow] : 0.0}]
    puts [format "sram read registers: %-58s %4d, %6.3f ns after the macro at slow" $macro_pin $read_count $lead]
    lappend ranked [list $lead $gate]
  }
  set gates [lmap item [lsort -real -index 0 $ranked] { lindex $item 1 }]

  set moves {}
  set added [dict create]
  foreach gate $gates {
    lassign $gate inst macro_pin
    set start [[$inst findITerm CLK] getNet]

    # Ancestors of the same polarity, nearest first.
    set candidates [list $start]
    set net $start
    set inverted 0
    while {$net ne ""} {
      set inverted [expr {$inverted ^ [inverts $net]}]
      set net [tree_parent $net]
      if {$net ne "" && !$inverted} { lappend candidates $net }
    }

    # The gate and what lies below it keep their delay, so the macro's
    # arrival from each candidate is that net's arrival plus this part.
    set before [clock_arrival $macro_pin slow]
    set below [expr {$before - [clock_arrival "[$inst getName]/CLK" slow]}]
    # A net that would carry more sinks than the fanout limit with the
    # taps already chosen for it is passed over: eight band macros under one
    # gate once took the same net and left it with 11.
    set best $start
    set best_error [expr {abs($before - $target)}]
    foreach net [lrange $candidates 1 end] {
      set driver [clock_driver $net]
      set time [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" slow]
      if {$time eq ""} continue
      set taken [expr {[dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0}]
      set through_root [string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]
      if {$through_root} {
        if {$taken + 1 > $::CLOCK_FANOUT_LIMIT} continue
        set time [expr {$time + $buffer_delay}]
      } elseif {[clock_sinks $net] + $taken + 1 > $::CLOCK_FANOUT_LIMIT} continue
      set error [expr {abs($time + $buffer_delay + $below - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne $start} { dict incr added [$best getName] }
    lappend moves [list $inst $macro_pin $start $best [lsearch $candidates $best] $before]
  }

  set count 0
  set roots [dict create]
  foreach move $moves {
    lassign $move inst macro_pin start best levels before
    if {$best eq $start} continue

    # Taps taken from a unit gate's own output share one strong buffer there,
    # since the gate (an slgcp_1) slowed from 0.19 to 0.56 ns with seven taps
    # and their wires on its output.
    if {[string match sg13g2_slgcp_* [[[[clock_driver $best] getInst] getMaster] getName]]} {
      set gate_net [$best getName]
      if {![dict exists $roots $gate_net]} {
        set root [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "clksramroot_[dict size $roots]"]
        lassign [[[clock_driver $best] getInst] getLocation] x y
        $root setLocation $x $y
        $root setPlacementStatus PLACED
        [$root findITerm A] connect $best
        set root_net [odb::dbNet_create $block "clksramroot_net_[dict size $roots]"]
        $root_net setSigType CLOCK
        [$root findITerm X] connect $root_net
        dict set roots $gate_net $root_net
      }
      set best [dict get $roots $gate_net]
    }
    set clock_pin [$inst findITerm CLK]
    $inst setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $best
    set driver [[clock_driver $best] getInst]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$driver getLocation] x y
    set name "clksram_[incr count]"
    insert_buffer -buffer_cell $cell -load_pins [get_pins "[$inst getName]/CLK"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name $name
    $inst setDoNotTouch 1
    drop_idle_buffer $start
  }
  estimate_parasitics -placement
  foreach move $moves {
    lassign $move inst macro_pin start best levels before
    puts [format "sram clock: %-58s %6.3f -> %6.3f ns at slow, %d levels up, register mean %6.3f" \
      $macro_pin $before [clock_arrival $macro_pin slow] $levels $mean]
  }
}

# MACRO CLOCK PINS ON THEIR GATES
# The tree builder hangs a macro's clock pins under its own gate at the depth
# of the whole tree, up to four buffers and 0.4 ns at slow, which the lead of
# advance_macro_clocks cannot make up. The macro's read registers now sit on
# gates of their own, balanced to the group, so the macro came after them.
# Every gate whose tree reaches only macro pins drives them through a single
# buffer; the buffers left without a load go, and the routed wire is taken up.
proc flatten_macro_clocks {cell} {
  set block [ord::get_db_block]
  set count 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  foreach inst $gates {
    set top [[$inst findITerm GCLK] getNet]
    set pending [list [list $top 0]]
    set pins {}
    set only_macros 1
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item net inverted
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[[$sink getMaster] isBlock]} {
          if {$inverted} { set only_macros 0 } elseif {$net ne $top} { lappend pins $iterm }
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && [string match clkbuf* [$sink getName]]} {
          set flip [string match sg13g2_inv_* $master]
          foreach out [$sink getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend pending [list [$out getNet] [expr {$inverted ^ $flip}]]
            }
          }
        } else {
          set only_macros 0
        }
      }
    }
    if {!$only_macros || ![llength $pins]} continue
    foreach iterm $pins {
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $top
      drop_idle_buffer $old
      puts "macro clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$inst getName]"
      incr count
    }
    if {[$top getWire] ne "NULL"} { odb::dbWire_destroy [$top getWire] }

    # The gating cell has one drive strength, too weak for the macro pins'
    # wire at the clock's slew limit, so one strong buffer beside it drives
    # them.
    set dbu [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set name "clkmacro_[incr ::macro_clock_buffers]"
    $inst setDoNotTouch 0
    insert_buffer -net [$top getName] -buffer_cell $cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name $name
    $inst setDoNotTouch 1
  }
  return $count
}

# MACRO CLOCK TAPS ON ROUTED WIRES
# The lead of advance_macro_clocks is chosen on estimates, and once routed
# and balanced a macro can come after the registers that take its read data:
# band 7's macro, on the forward tree, came 0.28 ns after its read registers
# on the east gate's tree. On the extracted wires at slow, the tap buffer of
# every macro that leads its read registers by less than the lead is moved up
# its tree, to the ancestor of the same polarity that comes nearest the lead.
proc macro_below {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return $inst }
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] || [string match clkmacro_* [$inst getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set macro [macro_below [$out getNet]]
          if {$macro ne ""} { return $macro }
        }
      }
    }
  }
  return ""
}

proc retap_macro_clocks {lead scene} {
  set block [ord::get_db_block]
  set moves {}
  foreach tap [$block getInsts] {
    if {![string match clksram_* [$tap getName]]} continue
    set macro [macro_below [[$tap findITerm X] getNet]]
    if {$macro eq ""} continue
    set outputs [get_pins -quiet "[$macro getName]/*_DOUT*"]
    set registers {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      set clock_pin "[string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]/CLK"
      if {[llength [get_pins -quiet $clock_pin]]} { lappend registers $clock_pin }
    }
    lassign [arrival_spread [lsort -unique $registers] $scene] count low mean high
    set clock_pins [get_pins -quiet "[$macro getName]/*_CLK"]
    if {$count == 0 || ![llength $clock_pins]} continue
    set before [clock_arrival [string map {[ \\[ ] \\]} [get_full_name [lindex $clock_pins 0]]] $scene]
    if {$before eq "" || $before <= $mean - $lead} continue
    set start [[$tap findITerm A] getNet]
    set start_time [clock_arrival "[[[clock_driver $start] getInst] getName]/[[[clock_driver $start] getMTerm] getName]" $scene]
    set best $start
    set best_error [expr {abs($before - ($mean - $lead))}]
    set net $start
    set inverted 0
    while {$net ne ""} {
      set inverted [expr {$inverted ^ [inverts $net]}]
      set net [tree_parent $net]
      if {$net eq "" || $inverted} continue
      set driver [clock_driver $net]
      set time [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $scene]
      if {$time eq "" || [clock_sinks $net] + 1 > $::CLOCK_FANOUT_LIMIT} continue
      if {[string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} continue
      set error [expr {abs($before - ($start_time - $time) - ($mean - $lead))}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq $start} continue
    set input [$tap findITerm A]
    $input disconnect
    $input connect $best
    foreach net [list $start $best] {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    drop_idle_buffer $start
    puts [format "macro tap: %-50s %6.3f ns at %s, read registers %6.3f, moved up" \
      [$macro getName] $before $scene $mean]
    lappend moves $macro
  }
  return [llength $moves]
}

# ROOT BALANCE
# Every stagger root takes clk from the net of the earliest root, and the
# shallower groups get buffers behind their root until their trees are as
# deep as the deepest, at the fast corner. On a routed design the timer
# keeps the parasitics that were read, and the new short nets go without.
proc group_roots {} {
  set block [ord::get_db_block]
  lmap group {0 1 2 3} { $block findInst "u_stagger.g_root\\\[$group\\\].u_mux.u_cell" }
}

proc join_group_roots {} {
  set roots [group_roots]
  set earliest ""
  foreach root $roots {
    set time [clock_arrival "[$root getName]/A0" fast]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
      set source [[$root findITerm A0] getNet]
    }
  }
  foreach group {0 1 2 3} root $roots {
    set pins [list A0]
    if {$group == 0} { lappend pins A1 }
    foreach pin $pins {
      set iterm [$root findITerm $pin]
      set old [$iterm getNet]
      if {$old eq $source} continue
      $root setDoNotTouch 0
      $iterm disconnect
      $iterm connect $source
      $root setDoNotTouch 1
      drop_idle_buffer $old
    }
  }
}

proc deepen_group_roots {cell prefix estimate} {
  set depths [lmap group {0 1 2 3} { group_depth $group fast }]
  set deepest [tcl::mathfunc::max {*}$depths]
  foreach group {0 1 2 3} root [group_roots] {
    set added 0
    while {[group_depth $group fast] < $deepest - 0.03 && $added < 40} {
      set net [[$root findITerm X] getNet]
      set name "${prefix}_${group}_$added"
      $root setDoNotTouch 0
      insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name $name -net_name $name
      $root setDoNotTouch 1
      if {$estimate} { estimate_parasitics -placement }
      incr added
    }
    puts [format "root balance: group %d tree %.3f ns deep at fast, %d buffers added" $group [group_depth $group fast] $added]
  }
}

# BRANCH BALANCE
# The tree builder balances the inputs of the clock gates below a stagger
# root, but not the trees under them, so that whole units of one group came
# out up to 0.23 ns apart at fast. A branch is the registers under one clock
# gate, under the sample clock mux, or on one net of the root's own tree. The
# early branches get buffers ahead of their head pin until their mean
# arrival is within the tolerance of the latest branch of their group. On a
# routed design the timer keeps the parasitics that were read.
proc group_branches {group} {
  set block [ord::get_db_block]
  set root [$block findInst "u_stagger.g_root\\\[$group\\\].u_mux.u_cell"]
  set pending [list [list [[$root findITerm X] getNet] ""]]
  set branches [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net head
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set next ""
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set next $head
      } elseif {[string match sg13g2_slgcp_* $master] && $pin eq "CLK"} {
        set next "[$inst getName]/CLK"
      } elseif {[string match sg13g2_mux2_* $master] && $pin eq "A1"} {
        set next "[$inst getName]/A1"
      } elseif {[string match sg13g2_mux2_* $master] || [[$inst getMaster] isBlock]} {
        continue
      } else {
        set key $head
        if {$key eq ""} { set key "net:[$net getName]" }
        dict lappend branches $key "[$inst getName]/$pin"
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [list [$out getNet] $next] }
      }
    }
  }
  return $branches
}

# Mean arrival of a branch at fast, from a sample of its registers. The
# sample clock mux passes clk in test modes only, so its branch is its clk
# input's arrival plus the mux and the tree below it, as timed from smp_clk.
proc branch_arrival {head registers} {
  set step [expr {max(1, [llength $registers] / 40)}]
  set sample {}
  for {set index 0} {$index < [llength $registers]} {incr index $step} {
    lappend sample [lindex $registers $index]
  }
  if {[string match */A1 $head]} {
    set mux [string range $head 0 end-3]
    set below {}
    set start [clock_arrival "$mux/A0" fast smp_clk]
    foreach pin $sample {
      set time [clock_arrival $pin fast smp_clk_mux]
      if {$time ne "" && $start ne ""} { lappend below [expr {$time - $start}] }
    }
    if {![llength $below]} { return "" }
    return [expr {[clock_arrival $head fast] + [tcl::mathop::+ {*}$below] / [llength $below]}]
  }
  lassign [arrival_spread $sample fast] count low mean high
  if {$count == 0} { return "" }
  return $mean
}

# LATE ARRIVALS WITHIN A GROUP
# The stagger holds the late arrivals of a group within 0.15 ns at fast, over
# every flop, while the balance matches branch means, and a branch of delay
# lines lies up to 0.05 ns above its own mean, more with the late derate on
# its deeper tree. After the balance, a branch whose earliest late arrival
# lies more than the limit below the group's latest takes buffers ahead of
# its head, as long as its own latest stays below the group's.
proc late_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin]}
  if {[regexp "\\(clk \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    return $late
  }
  return ""
}

proc branch_extremes {head registers} {
  set step [expr {max(1, [llength $registers] / 100)}]
  set times {}
  for {set index 0} {$index < [llength $registers]} {incr index $step} {
    set time [late_arrival [lindex $registers $index] fast]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return "" }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc trim_group_spread {cell prefix limit} {
  foreach group {0 1 2 3} {
    set branches [group_branches $group]
    set extremes [dict create]
    dict for {head registers} $branches {
      if {[string match */A1 $head]} continue
      set pair [branch_extremes $head $registers]
      if {$pair ne ""} { dict set extremes $head $pair }
    }
    set latest [tcl::mathfunc::max {*}[lmap pair [dict values $extremes] { lindex $pair 1 }]]
    set count 0
    dict for {head pair} $extremes {
      lassign $pair low high
      if {$low >= $latest - $limit} continue
      set registers [dict get $branches $head]
      set before $low
      set added 0
      while {$low < $latest - $limit && $added < 4} {
        set name "${prefix}_${group}_[incr count]"
        if {[string match net:* $head]} {
          set loads [get_pins $registers]
        } else {
          set loads [get_pins $head]
          set gate [sta::sta_to_db_inst [get_cells -of_objects $loads]]
          $gate setDoNotTouch 0
        }
        insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name $name
        lassign [branch_extremes $head $registers] new_low new_high
        if {$new_high > $latest} {
          set load [lindex $loads 0]
          set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
          set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
          if {![string match ${name}* [$buffer getName]]} { error "spread trim: $name not found ahead of $head" }
          set input [[$buffer findITerm A] getNet]
          set output [[$buffer findITerm X] getNet]
          foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm disconnect
              $iterm connect $input
            }
          }
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
          if {![string match net:* $head]} { $gate setDoNotTouch 1 }
          break
        }
        if {![string match net:* $head]} { $gate setDoNotTouch 1 }
        set low $new_low
        incr added
      }
      puts [format "spread trim: group %d %-50s earliest %.3f -> %.3f ns at fast, %d buffers, group latest %.3f" \
        $group $head $before $low $added $latest]
    }
  }
}

proc balance_group_branches {cell prefix tolerance estimate} {
  foreach group {0 1 2 3} {
    set branches [group_branches $group]
    set means [dict create]
    dict for {head registers} $branches {
      set time [branch_arrival $head $registers]
      if {$time eq ""} { error "branch balance: no clock arrival for the branch $head of group $group" }
      dict set means $head $time
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set count 0
    dict for {head before} $means {
      set registers [dict get $branches $head]
      set time $before
      set added 0
      while {$time < $latest - $tolerance && $added < 8} {
        set name "${prefix}_${group}_[incr count]"
        if {[string match net:* $head]} {
          set loads [get_pins $registers]
        } else {
          set loads [get_pins $head]
          set gate [sta::sta_to_db_inst [get_cells -of_objects $loads]]
          $gate setDoNotTouch 0
        }
        insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name $name
        if {$estimate} { estimate_parasitics -placement }
        set after [branch_arrival $head $registers]

        # A buffer that takes the branch more than 0.03 ns past the latest
        # comes out again. One buffer at fast is 0.04 to 0.12 ns, and two
        # delay-line branches of group 3 overshot by 0.07 ns.
        if {$after > $latest + 0.03} {
          set load [lindex $loads 0]
          set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
          set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
          if {![string match ${name}* [$buffer getName]]} { error "branch balance: $name not found ahead of $head" }
          set input [[$buffer findITerm A] getNet]
          set output [[$buffer findITerm X] getNet]
          foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm disconnect
              $iterm connect $input
            }
          }
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
          if {![string match net:* $head]} { $gate setDoNotTouch 1 }
          if {$estimate} { estimate_parasitics -placement }
          break
        }
        if {![string match net:* $head]} { $gate setDoNotTouch 1 }
        set time $after
        incr added
      }
      puts [format "branch balance: group %d %-50s %5d registers %.3f -> %.3f ns at fast, %d buffers, latest %.3f" \
        $group $head [llength $registers] $before $time $added $latest]
    }
  }
}

# A branch's own leaves can spread more than the trim above can take out,
# since it only delays a whole branch: a large gate's subtree came out
# 0.165 ns wide at fast. Each leaf net whose registers all arrive more than
# the limit before the group's latest gets a buffer of its own, which comes
# out again if it takes the leaf past the latest.
proc trim_leaf_spread {cell prefix limit} {
  foreach group {0 1 2 3} {
    set leaves [dict create]
    set latest 0.0
    dict for {head registers} [group_branches $group] {
      if {[string match */A1 $head]} continue
      foreach pin $registers {
        set time [late_arrival $pin fast]
        if {$time eq ""} continue
        set latest [expr {max($latest, $time)}]
        dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin $time
      }
    }
    set count 0
    set added 0
    set spread 0.0
    dict for {net entries} $leaves {
      set pins [dict keys $entries]
      set high [tcl::mathfunc::max {*}[dict values $entries]]
      set low [tcl::mathfunc::min {*}[dict values $entries]]
      if {$high >= $latest - $limit} {
        set spread [expr {max($spread, $latest - $low)}]
        continue
      }
      # The new buffer has the strength of the leaf's driver, a buffer or an
      # inverter of the tree, and sits beside it, so that it drives the
      # leaf's wire as before. A leaf buf_2 placed by the tool drove 640 um
      # of wire at 0.34 ns of slew.
      set driver [sta::sta_to_db_inst [get_cells -of_objects \
        [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $pins 0]]] -filter "direction == output"]]]
      set master $cell
      if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$driver getMaster] getName] -> kind strength] && \
          [[ord::get_db] findMaster sg13g2_buf_$strength] ne "NULL"} {
        set master sg13g2_buf_$strength
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lassign [$driver getLocation] x y
      set name "${prefix}_${group}_[incr count]"
      insert_buffer -buffer_cell $master -load_pins [get_pins $pins] -buffer_name $name -net_name $name \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set times [lmap pin $pins { late_arrival $pin fast }]
      if {[tcl::mathfunc::max {*}$times] > $latest} {
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $pins 0]]] -filter "direction == output"]
        set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {![string match ${name}* [$buffer getName]]} { error "leaf trim: $name not found ahead of $net" }
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm X] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        set spread [expr {max($spread, $latest - $low)}]
        continue
      }
      incr added
      set spread [expr {max($spread, $latest - [tcl::mathfunc::min {*}$times])}]
    }
    puts [format "leaf trim: group %d, %d leaf nets, %d buffers, latest %.3f, spread %.3f ns at fast" \
      $group [dict size $leaves] $added $latest $spread]
  }
}

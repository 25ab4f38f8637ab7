set block [ord::get_db_block]
set scan_groups 4
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

# SHIFT GROUPS
# A flop's group is found by tracing its clock back through the unit clock
# gates and the sample clock mux to a root of the stagger. In test mode the
# sample clock mux passes A1, the main clock's group.
proc clock_group {net} {
  set name [$net getName]
  if {[info exists ::scan_net_group($name)]} { return $::scan_net_group($name) }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "scan: clock net $name has no driving cell" }
  set inst [$driver getInst]
  set inst_name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_stagger\.g_root\[(\d+)\]\.} $inst_name -> group]} {
  } elseif {[string match sg13g2_slgcp_* $master]} {
    set group [clock_group [[$inst findITerm CLK] getNet]]
  } elseif {[string match sg13g2_mux2_* $master]} {
    set group [clock_group [[$inst findITerm A1] getNet]]
  } elseif {[$inst findITerm A] ne "NULL"} {
    set group [clock_group [[$inst findITerm A] getNet]]
  } else {
    error "scan: cannot trace clock net $name through $inst_name ($master)"
  }
  set ::scan_net_group($name) $group
  return $group
}

array unset ::scan_net_group
for {set group 0} {$group < $scan_groups} {incr group} { set members($group) {} }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $SCAN_FLOP_CELL} { continue }
  if {[string match spare_* [$inst getName]]} { continue }
  set group [clock_group [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  lappend members($group) [list $x $y $inst]
}

# CHAIN LENGTHS
# Each group gives every chain an eighth of its flops. The odd flops of a
# group go to the chains that are shortest so far, which keeps all chains
# within one flop of each other.
set totals [lrepeat $SCAN_CHAINS 0]
for {set group 0} {$group < $scan_groups} {incr group} {
  set count [llength $members($group)]
  set base [expr {$count / $SCAN_CHAINS}]
  set extra [expr {$count % $SCAN_CHAINS}]
  set by_total {}
  for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    lappend by_total [list [lindex $totals $chain] $chain]
  }
  set rank 0
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $by_total]] {
    set chain [lindex $entry 1]
    set share($group,$chain) [expr {$base + ($rank < $extra ? 1 : 0)}]
    lset totals $chain [expr {[lindex $totals $chain] + $share($group,$chain)}]
    incr rank
  }
  puts "scan: group $group has $count flops"
}

# ORDER
# Chain k takes the k-th strip of each group from west to east, so that the
# crossings between groups run mostly north and south. A strip is walked in
# rows, each row the other way, and of the four ways in and out the one
# closest to the neighbouring strips is taken.
proc strip_order {points from to} {
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set row_height [expr {max(2000, sqrt(3.0 * $width * $height / [llength $points]))}]
  set y_low [tcl::mathfunc::min {*}$ys]
  set best ""
  foreach {row_start x_start} {bottom west bottom east top west top east} {
    set keyed {}
    foreach p $points {
      lassign $p x y
      set row [expr {int(($y - $y_low) / $row_height)}]
      if {$row_start eq "top"} { set row [expr {-$row}] }
      set forward [expr {($row % 2 == 0) == ($x_start eq "west")}]
      lappend keyed [list [expr {$row * 1e9 + ($forward ? $x : -$x)}] $p]
    }
    set ordered [lmap k [lsort -real -index 0 $keyed] {lindex $k 1}]
    lassign [lindex $ordered 0] x0 y0
    lassign [lindex $ordered end] x1 y1
    set cost [expr {hypot($x0 - [lindex $from 0], $y0 - [lindex $from 1]) \
      + hypot($x1 - [lindex $to 0], $y1 - [lindex $to 1])}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set best_order $ordered
    }
  }
  return $best_order
}

proc centre {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / $count}]
  return [list $x $y]
}

for {set group 0} {$group < $scan_groups} {incr group} {
  set sorted [lsort -integer -index 0 $members($group)]
  set first 0
  for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set last [expr {$first + $share($group,$chain) - 1}]
    set strip($group,$chain) [lrange $sorted $first $last]
    set first [expr {$last + 1}]
  }
}

# STITCH
proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  set from [port_location $scan_in]
  set length 0

  for {set group 0} {$group < $scan_groups} {incr group} {
    if {$group + 1 < $scan_groups} {
      set to [centre $strip([expr {$group + 1}],$chain)]
    } else {
      set to [port_location $scan_out]
    }
    set order [strip_order $strip($group,$chain) $from $to]

    # A chain must not end on a synchronizer's first stage.
    if {$group + 1 == $scan_groups} {
      set end [llength $order]
      while {[string match *sync_stage1* [[lindex $order [incr end -1] 2] getName]]} {}
      set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    }

    foreach point $order {
      set inst [lindex $point 2]
      [$inst findITerm SCD] connect $net
      set net [output_net $inst Q]
      incr length
    }
    set last [lindex $order end 2]

    # LOCKUP LATCH
    # Open while the launching group's clock is low, so that it holds the
    # last bit of the group across the later edge of the next group.
    if {$group + 1 < $scan_groups} {
      set name "scan_lockup_${chain}_$group"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_high"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "${name}_out"]
      [$latch findITerm Q] connect $net
    }
    set from [lrange [lindex $order end] 0 1]
  }

  # SCAN OUTPUT
  # The port keeps the buffer that synthesis put behind its tie-off, now fed
  # from the end of the chain. The tie goes once nothing else reads it.
  set port_driver ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set port_driver [$iterm getInst] }
  }
  if {$port_driver eq "" || [$port_driver findITerm A] eq "NULL"} {
    error "scan: scan_out\[$chain\] is not driven by a buffer"
  }
  set tie_net [[$port_driver findITerm A] getNet]
  [$port_driver findITerm A] connect $net
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $chain has $length flops"
}

# SUPPLIES
global_connect

# UNPLACE
# The first placement served only to order the chains. Its cells go back to
# unplaced, so that the checks and the placement see the design as before.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus NONE }
}

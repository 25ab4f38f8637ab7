set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

# GATED REGISTERS
# Registers whose clock comes straight from a unit clock gate, with their
# places after the first placement.
set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $SCAN_FLOP_CELL || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend gated [list $x $y $net [$iterm getInst]]
    }
  }
}
if {![llength $gated]} { error "spares: no register on a unit clock gate" }

# SHIFT GROUP OF A GATE
proc spare_gate_group {gate} {
  set net [[$gate findITerm CLK] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "spares: clock of [$gate getName] has no driver" }
    if {[regexp {^u_stagger\.g_root\[(\d+)\]\.} [string map {\\ ""} [$driver getName]] -> group]} { return $group }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set input [$driver findITerm CLK]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set input [$driver findITerm A1]
    } else {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} { error "spares: cannot trace the clock of [$gate getName] through [$driver getName]" }
    set net [$input getNet]
  }
}

# SPARE FLOP CLOCKS
# Each group's flops go on the output of the gate that clocks the nearest
# register, so they join that gate's leaves when the tree is built and
# arrive with its registers.
set report [open $stage_dir/spare_clocks.txt w]
set spares 0
foreach inst [lsort [lmap inst [$block getInsts] { $inst getName }]] {
  if {![regexp {^(spare_g\d+)_sdfrbpq_0$} $inst -> group]} continue
  set flops [lmap index {0 1} { $block findInst "${group}_sdfrbpq_$index" }]
  lassign [[lindex $flops 0] getLocation] x y
  set best ""
  foreach entry $gated {
    lassign $entry gx gy net gate
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $gate] }
  }
  lassign $best distance net gate
  foreach flop $flops {
    [$flop findITerm CLK] connect $net
    incr spares
  }
  puts $report [format "%s %s %s %d %.1f" $group [$gate getName] [$net getName] [spare_gate_group $gate] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
close $report
puts "spares: $spares flops clocked from unit gates, see $stage_dir/spare_clocks.txt"

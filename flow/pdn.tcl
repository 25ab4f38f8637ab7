# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# TopMetal1 straps alternate VDD and VSS at half the pitch, centred on the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set strap_step [expr {$PDN_TM1_PITCH / 2}]
set straps [expr {int(($core_width - $PDN_TM1_WIDTH - 2 * $PDN_TM1_EDGE_MIN) / $strap_step) + 1}]
set tm1_offset [expr {($core_width - ($straps - 1) * $strap_step - $PDN_TM1_WIDTH) / 2}]
set m4_offset [expr {$tm1_offset + ($PDN_TM1_WIDTH - $PDN_M4_WIDTH) / 2}]

# CORE GRID
# Metal4 straps under the TopMetal1 straps take the rails up, since the Metal5
# straps run parallel to the rails. TopMetal1 runs north to south over the whole
# die and is the block's supply pins. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer Metal4 -width $PDN_M4_WIDTH -pitch $PDN_TM1_PITCH -offset $m4_offset
add_pdn_stripe -grid core -layer Metal5 -width $PDN_M5_WIDTH -pitch $PDN_M5_PITCH -offset [expr {(3.78 - $PDN_M5_WIDTH) / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TM1_WIDTH -pitch $PDN_TM1_PITCH -offset $tm1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4} -max_columns $PDN_VIA_MAX_COLUMNS
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros' supply pins run upright on Metal4, VDD! only in the 39 um along the
# pin edge, so the Metal5 straps over them are closer than in the core.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $PDN_SRAM_M5_WIDTH -pitch $PDN_SRAM_M5_PITCH -offset [expr {$PDN_SRAM_M5_PITCH / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# FEED POINTS
# The chip feeds each rail through three TopMetal2 taps over the north edge and
# three over the south edge. Each lands on the TopMetal1 strap of its net nearest
# to its share of the width, and these points are the sources of the drop analysis.
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set sources [open $::env(STAGE_DIR)/power_sources.toml w]
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < [$box getDX]} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set points {}
  foreach share $PDN_FEEDS {
    set best [lindex [lsort -real -command [list apply {{target a b} {
      expr {abs($a - $target) < abs($b - $target) ? -1 : 1}
    }} [expr {$share * $die_width}]] $centres] 0]
    foreach y [list $PDN_FEED_INSET [expr {$die_height - $PDN_FEED_INSET}]] {
      lappend points [format {["TopMetal1", %.3f, %.3f]} $best $y]
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

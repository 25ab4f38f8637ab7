source [file join [file dirname [file normalize [info script]]] settings.tcl]
set stage_dir $::env(STAGE_DIR)
set top $::env(TOP)
set_thread_count $NUM_CORES

# DESIGN
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
foreach lib $SLOW_LIB_FILES { read_liberty $lib }
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC)
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS

# UNIT REGIONS
# Every cell of the netlist is held to the channel of its unit during global
# placement, since the placer sees no cost in a net that crosses a band row.
set flow [file dirname [file normalize [info script]]]
puts [exec python3 $flow/unit_regions.py $::env(NETLIST) --floorplan [file dirname $::env(STAGE_INPUT)]/floorplan.json \
  --output $stage_dir/regions.tcl --summary $stage_dir/regions.json]
source $stage_dir/regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set place_groups {}
foreach {name box} $REGION_BOXES {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach cell [dict get $REGION_CELLS $name] {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { error "region $name names $cell, which the design does not hold" }
    $group addInst $inst
  }
  lappend place_groups $group $region
}

# The spares are fixed in place and join the region that holds them.
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  foreach {group region} $place_groups {
    set box [lindex [$region getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      break
    }
  }
}

# SCAN CHAINS
# Stitched by location after a first, plain global placement, and ahead of
# the checks, which would find every scan input open. The chain order
# changes the wires, so the timing-driven placement below starts again.
global_placement -density $PLACE_DENSITY
source [file join [file dirname [file normalize [info script]]] spare_clocks.tcl]
source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]

# FLOW CHECKS
# The run stops on an unconstrained endpoint or a supply net with a loose part,
# and after placement on an illegal cell or macro.
check_setup -verbose -unconstrained_endpoints > $stage_dir/unconstrained.rpt
set handle [open $stage_dir/unconstrained.rpt]
set unconstrained [string trim [read $handle]]
close $handle
if {$unconstrained ne ""} {
  error "unconstrained endpoints, see $stage_dir/unconstrained.rpt"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ROUTING LAYERS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
set options [list -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN} { lappend options -timing_driven }
if {$GPL_ROUTABILITY_DRIVEN} { lappend options -routability_driven }
global_placement {*}$options
foreach {group region} $place_groups {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
detailed_placement
check_placement -verbose

# TIMING AND CONGESTION
# Slow corner, with the constraints' derates.
estimate_parasitics -placement
report_worst_slack -max > $stage_dir/timing.rpt
report_wns >> $stage_dir/timing.rpt
report_tns >> $stage_dir/timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $stage_dir/setup.rpt
report_design_area > $stage_dir/area.rpt
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
puts [exec python3 [file dirname [file normalize [info script]]]/def_vias.py $stage_dir/$top.def]
write_verilog $stage_dir/$top.v

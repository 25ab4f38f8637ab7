set flow [file dirname [file normalize [info script]]]
source $flow/settings.tcl
set stage_dir $::env(STAGE_DIR)
set top $::env(TOP)
set_thread_count $NUM_CORES

# DESIGN
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
foreach lib $SLOW_LIB_FILES { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $top

# OUTLINE
# The generator finds the macros in the netlist and sizes the core from its cell area.
set generator [list python3 $flow/floorplan.py $::env(NETLIST) --top $top \
  --output $stage_dir/macros.tcl --summary $stage_dir/floorplan.json]
if {[info exists ::env(FLOORPLAN_ESTIMATE)]} { lappend generator --estimate }
puts [exec {*}$generator]
source $stage_dir/macros.tcl
initialize_floorplan -site $PLACE_SITE -die_area $DIE_AREA -core_area $CORE_AREA

# TRACKS
# Metal1 to Metal5 on the cells' grid: 0.48 across the columns and 0.42 along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
foreach {name x y orient} $MACRO_PLACEMENT {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# KEEP-OUTS
lassign $MACRO_HALO halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# SPARE CELLS
# Placed on the rows as cut, fixed (FIRM, written as FIXED), before any logic. Inputs sit on the
# group's tie-low cells, outputs stay open, and the spare flops are held in
# reset. Their clocks are joined after the first placement, when the regions
# of the shift groups are known. Gates and ties keep dont-touch; the flops stay
# free for the tree builder.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set handle [open $stage_dir/rows.txt w]
foreach row [[ord::get_db_block] getRows] {
  set origin [$row getOrigin]
  set box [$row getBBox]
  puts $handle [format "%.3f %.3f %.3f %s" [expr {[lindex $origin 0] / double($dbu)}] \
    [expr {[lindex $origin 1] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [$row getOrient]]
}
close $handle
puts [exec python3 $flow/floorplan.py --spares $stage_dir/rows.txt --summary $stage_dir/floorplan.json \
  --output $stage_dir/spares.tcl --spare-summary $stage_dir/spares.json]
source $stage_dir/spares.tcl

set block [ord::get_db_block]
foreach {name master x y orient} $SPARE_CELLS {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
foreach {tie loads} $SPARE_TIES {
  set net [odb::dbNet_create $block "${tie}_low"]
  [[$block findInst $tie] findITerm L_LO] connect $net
  foreach load $loads {
    lassign [split $load /] name pin
    [[$block findInst $name] findITerm $pin] connect $net
  }
  $net setDoNotTouch 1
}
foreach {name master x y orient} $SPARE_CELLS {
  if {![string match *_sdfrbpq_* $name]} { [$block findInst $name] setDoNotTouch 1 }
}
puts "spares: [expr {[llength $SPARE_CELLS] / 5}] cells placed"

# SCAN FLOPS
# Swapped ahead of the power grid and of the constraints, since a rebuilt
# flop would drop the exceptions that name it.
source $flow/scan_replace.tcl
read_sdc $::env(SDC)

# POWER GRID
source $flow/pdn.tcl

# PINS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {name layer x y} $PIN_PLACEMENT {
  if {$layer eq $IO_PLACER_V} { set size {0.2 0.72} } else { set size {0.72 0.2} }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
report_design_area > $stage_dir/area.rpt

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $NUM_CORES

# DESIGN
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
foreach lib $SLOW_LIB_FILES { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design amur_acq
read_sdc $::env(SDC_FILE)

# OUTLINE
source $::env(FLOORPLAN_TCL)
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

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# PINS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {region ports} $PIN_REGIONS {
  set_io_pin_constraint -region $region -pin_names [get_ports $ports]
}
place_pin -pin_name clk -layer $IO_PLACER_V -location $CLOCK_PIN_LOCATION -force_to_die_boundary
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -min_distance $PIN_MIN_DISTANCE -min_distance_in_tracks
report_design_area > $reports/floorplan_area.rpt

write_db $results/floorplan.odb
write_def $results/floorplan.def

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $NUM_CORES

# DESIGN
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS { read_lef $lef }
foreach lib $SLOW_LIB_FILES { read_liberty $lib }
read_db $results/floorplan.odb
read_sdc $::env(SDC_FILE)
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS

# SLOW CORNER WITH DERATES
set_timing_derate -late [expr {1 + $TIMING_DERATE}]
set_timing_derate -early [expr {1 - $TIMING_DERATE}]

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
detailed_placement
check_placement -verbose

# TIMING AND CONGESTION
estimate_parasitics -placement
report_wns > $reports/place_wns.rpt
report_tns >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_setup.rpt
report_design_area > $reports/place_area.rpt
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt

write_db $results/place.odb
write_def $results/place.def

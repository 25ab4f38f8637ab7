# KIT
set PDK_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2
set TECH_LEF $PDK_DIR/sg13g2_stdcell/lef/sg13g2_tech.lef
set SC_LEF $PDK_DIR/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set SRAM_MASTERS {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set ADDITIONAL_LEFS {}
set SLOW_LIB_FILES [list $PDK_DIR/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $SRAM_MASTERS {
  lappend ADDITIONAL_LEFS $PDK_DIR/sg13g2_sram/lef/$master.lef
  lappend SLOW_LIB_FILES $PDK_DIR/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set SET_RC_TCL $PLATFORM_DIR/setRC.tcl
set PLACE_SITE CoreSite
set NUM_CORES 4

# FLOORPLAN
set CORE_UTILIZATION 65          ;# cells and macros over the core, percent
set UTILIZATION_TOLERANCE 2.0    ;# percentage points, as the final utilization check
set DIE_ASPECT_RATIO 2.0         ;# width over height
set DIE_SIZE {3223.20 1610.28}   ;# the compact outline of release 2.0, 6,715 sites by 426 rows
set CORE_MARGIN {9.6 3.78}       ;# least die-to-core space, x y
set CELL_AREA_ESTIMATE 900000    ;# um2 after scan and tree, used while the netlist has no cells
set SCAN_FLOP_CELL sg13g2_sdfrbpq_1
set CTS_AREA_ALLOWANCE 0.10      ;# tree and repair buffers over the synthesized cell area, 9.5% in release 1.0
set CHANNEL_SHARES {north 0.57 central 0.34 south 0.09}
set BAND_GAP_MIN 20.0            ;# four band macros leave about 22 um a gap in the compact core
set REGISTER_GAP_MIN 200.0       ;# north row, between delay 512 and delay 256
set MACRO_ROW_GAP 20.0            ;# between neighbours in the north and south rows
set MACRO_HALO {24.0 5.0}        ;# rows cut this far from every macro, x y; no rows in the band gaps

# SPARE CELLS
set SPARE_REACH 300.0            ;# um, Manhattan, from any standard cell to the nearest group centre
set SPARE_PLAN_RADIUS 290.0      ;# um, over the rows' centre lines sampled every 8 um
set SPARE_MIN_PITCH 300.0        ;# um, least pitch of groups along a channel line

# PINS
set IO_PLACER_H Metal3
set IO_PLACER_V Metal4
set PIN_ORDER [file join [file dirname [file normalize [info script]]] pin_order.txt]
set PIN_REGION_MARGIN 20.0       ;# um inside the ends of each pin region

# POWER GRID
set PDN_RAIL_WIDTH 0.44
set PDN_M4_WIDTH 2.0             ;# under each TopMetal1 strap, joins the rails
set PDN_M5_WIDTH 2.4             ;# centred between rails, clear of the rail vias
set PDN_M5_PITCH 18.9            ;# five rows
set PDN_SRAM_M5_WIDTH 2.0
set PDN_SRAM_M5_PITCH 20.0
set PDN_TM1_WIDTH 20.0
set PDN_TM1_PITCH 100.0
set PDN_TM1_EDGE_MIN 5.0         ;# least space from a TopMetal1 strap to the core edge
set PDN_VIA_MAX_COLUMNS 4        ;# rail vias, to keep Metal2 and Metal3 open
set PDN_FEEDS {0.1667 0.5 0.8333}
set PDN_FEED_INSET 5.0           ;# feed points this far inside the north and south edges

# ROUTING
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER TopMetal1
set TOP_ALLOWED_LAYER TopMetal1
set ROUTING_LAYER_ADJUSTMENTS {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# PLACEMENT
# Global placement keeps each unit in the channel of its pipeline, so that few
# nets cross a band row; the regions are taken off before legalization. The
# main reset's synchronizer sits in the central channel, at the middle of the
# reset net's loads.
set PLACE_REGIONS {
  north {u_regs* u_ctrl* u_specmul* u_ifft* u_peak* u_control_gate* u_specmul_gate*}
  central {u_fft* u_mbist* u_stagger* u_port_gate* u_main_reset_sync*}
  south {u_capture* u_smp_reset_sync* u_smp_clock_mux*}
}
set PLACE_REGION_DEFAULT central
set PLACE_FREE_ROWS 2             ;# rows at the north edge outside every region
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set PLACE_DENSITY 0.55
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1

# SCAN
set SCAN_CHAINS 8
set SCAN_CHAIN_BALANCE 1         ;# longest minus shortest chain, flops

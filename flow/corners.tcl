# CORNERS
# Slow (1.08 V, 125 C) times setup and builds the tree. Fast (1.32 V, -40 C)
# times hold, with the macros' fast views at -55 C, the kit's nearest.
# Typical serves the clock slew check of the final stage.
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set stage_dir $::env(STAGE_DIR)
set top $::env(TOP)
set_thread_count $::env(THREADS)

if {![info exists CORNERS]} { set CORNERS {slow fast} }
set corner_libraries [dict create \
  slow [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)] \
  fast [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)] \
  typical [concat $::env(CELL_LIB_TYPICAL) $::env(MACRO_LIBS_TYPICAL)]]

define_corners {*}$CORNERS
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach corner $CORNERS {
  foreach lib [dict get $corner_libraries $corner] { read_liberty -corner $corner $lib }
}

read_db $::env(STAGE_INPUT)
if {![info exists TEST_MODES]} { set TEST_MODES {} }
if {[llength $TEST_MODES]} { set_mode func }
read_sdc $::env(SDC)

# TEST MODES
# Modes named in TEST_MODES are timed beside func at the slow and fast
# corners, for hold on paths that func cuts, such as the asynchronous inputs
# into their synchronizers.
foreach mode $TEST_MODES {
  set_mode $mode
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC)
  unset ::env(SIGNOFF_MODE)
  foreach corner {slow fast} {
    if {$corner ni $CORNERS} continue
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
  }
}
if {[llength $TEST_MODES]} { set_mode func }
# Estimates follow the extraction rules, so that the tree is balanced and
# the SRAM clocks are advanced on the wires that routing will give.
source $SET_RC_TCL
set EXTRACTION_RULES $PLATFORM_DIR/rcx_patterns.rules
layout_estimate_rules $EXTRACTION_RULES
set_dont_use $DONT_USE_CELLS

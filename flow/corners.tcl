# CORNERS
# Slow (1.08 V, 125 C) times setup and builds the tree. Fast (1.32 V, -40 C)
# times hold, with the macros' fast views at -55 C, the kit's nearest.
# Typical serves the clock slew check of the final stage.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source $::env(LAYOUT_HOOKS)
set stage_dir $::env(STAGE_DIR)
set top $::env(TOP)
set_thread_count $::env(THREADS)

if {![info exists CORNERS]} { set CORNERS {slow fast} }
set cell_libraries [dict create slow $::env(CELL_LIB_SLOW) fast $::env(CELL_LIB_FAST) typical $::env(CELL_LIB_TYPICAL)]

# Sign-off reads the cells' Liberty from the flow platform (release 0.1.3),
# where the kit holds 0.1.4. The kit's pin capacitances are ranges, which
# pull early and late clock arrivals apart: on the same SPEF, band 7's read
# path read 0.12 ns less setup slack at slow. Stages that set
# SIGNOFF_LIBERTY time with the platform's copy, as sign-off does.
if {[info exists SIGNOFF_LIBERTY]} {
  dict for {corner file} $cell_libraries {
    dict set cell_libraries $corner [file join $PLATFORM_DIR lib [file tail $file]]
  }
}
set corner_libraries [dict create \
  slow [concat [dict get $cell_libraries slow] $::env(MACRO_LIBS_SLOW)] \
  fast [concat [dict get $cell_libraries fast] $::env(MACRO_LIBS_FAST)] \
  typical [concat [dict get $cell_libraries typical] $::env(MACRO_LIBS_TYPICAL)]]

define_corners {*}$CORNERS
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach corner $CORNERS {
  foreach lib [dict get $corner_libraries $corner] { read_liberty -corner $corner $lib }
}

read_db $::env(STAGE_INPUT)

# PARASITICS
# A session given PARASITICS, a SPEF file for each corner, reads them ahead
# of the constraints, whose port budgets take the mean clock arrival of the
# registers, and again once the constraints are read, since the timer keeps
# the reduced nets that those arrivals made.
proc read_corner_parasitics {files} {
  dict for {corner file} $files { read_spef -corner $corner $file }
}
if {[info exists PARASITICS]} { read_corner_parasitics $PARASITICS }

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
if {[info exists PARASITICS]} { read_corner_parasitics $PARASITICS }

# EXTRACTION AT EACH CORNER
# Sign-off extracts once with the platform's rules and scales the
# capacitance of that SPEF to 1.12 at slow and 0.88 at fast, resistance
# unchanged. The platform's setRC.tcl sets the via layers to a tenth of the
# kit's resistance, and the extraction takes the via resistance from the
# same layers, so the kit's values from the technology LEF go back first.
proc kit_via_resistance {} {
  set handle [open $::env(TECH_LEF)]
  set text [read $handle]
  close $handle
  set tech [ord::get_db_tech]
  set layer ""
  set cut 0
  foreach line [split $text \n] {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*END\M} $line]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      lappend found $layer $ohms
    }
  }
  if {![info exists found]} { error "no via resistance in $::env(TECH_LEF)" }
  return $found
}

# Writes NAME.spef and its copies NAME_slow.spef and NAME_fast.spef, and
# returns the file of each corner.
proc extract_corners {name} {
  puts "via resistance: [kit_via_resistance]"
  layout_extraction_engine
  extract_parasitics -ext_model_file $::EXTRACTION_RULES
  write_spef $name.spef
  set files [dict create typical $name.spef]
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set input [open $name.spef]
    set output [open ${name}_$corner.spef w]
    while {[gets $input line] >= 0 && ![string match {\*C_UNIT *} $line]} { puts $output $line }
    if {$line ne "*C_UNIT 1 PF"} { error "$name.spef: capacitance unit '$line', not 1 PF" }
    puts $output "*C_UNIT $scale PF"
    fcopy $input $output
    close $input
    close $output
    dict set files $corner ${name}_$corner.spef
  }
  return $files
}

# SCENE SESSIONS
# Every mode is timed at slow and fast in a session of its own, as sign-off
# does. With several corners in one session the timer mixes the corners'
# latencies, and the modes' port budgets take their registers' mean from
# all of them. Each session writes its worst slacks and, in func, the
# macros' clock arrivals; slacks.tsv and macro_clocks.tsv collect them.
set SCENE_MODES {func shift capture mbist}

proc time_scenes {odb parasitics} {
  global stage_dir
  set folder $stage_dir/timing
  file delete -force $folder
  file mkdir $folder
  set handle [open $folder/session.tcl w]
  puts $handle [join [list \
    "set ::clock_tree_built 1" \
    "set SIGNOFF_LIBERTY 1" \
    "set CORNERS \[list \$::env(SCENE_CORNER)\]" \
    "set PARASITICS \[dict create \$::env(SCENE_CORNER) \$::env(SCENE_SPEF)\]" \
    "source [list [file join $::flow_dir corners.tcl]]" \
    "source [list [file join $::flow_dir clock_groups.tcl]]" \
    "set_propagated_clock \[all_clocks\]" \
    "layout_scene_timing" \
    "write_scene_figures \$::env(SCENE_OUTPUT) \$::env(SCENE_CORNER) \$::env(SIGNOFF_MODE)"] \n]
  close $handle

  set input $::env(STAGE_INPUT)
  set ::env(STAGE_INPUT) $odb
  set slacks [open $stage_dir/slacks.tsv w]
  puts $slacks "mode\tcorner\tsetup_ns\thold_ns\tsetup_tns_ns\thold_tns_ns"
  set clocks [open $stage_dir/macro_clocks.tsv w]
  puts $clocks "pin\tcorner\tarrival_ns"
  foreach mode $::SCENE_MODES {
    foreach corner {slow fast} {
      set scene $folder/${mode}_$corner
      file mkdir $scene
      set ::env(SIGNOFF_MODE) $mode
      set ::env(SCENE_CORNER) $corner
      set ::env(SCENE_SPEF) [dict get $parasitics $corner]
      set ::env(SCENE_OUTPUT) $scene
      exec [info nameofexecutable] -exit -no_splash -threads $::env(THREADS) -log $scene/session.log \
        $folder/session.tcl > /dev/null 2>@1
      set handle [open $scene/figures.tsv]
      set figures [dict create]
      foreach line [split [string trim [read $handle]] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "arrival"} {
          puts $clocks [join [list [lindex $fields 1] $corner [lindex $fields 2]] \t]
        } else {
          dict set figures {*}$fields
        }
      }
      close $handle
      puts $slacks [join [list $mode $corner {*}[lmap key {setup_ns hold_ns setup_tns_ns hold_tns_ns} { dict get $figures $key }]] \t]
      puts [format "scene %-8s %-5s setup %8.3f ns, hold %7.3f ns" $mode $corner \
        [dict get $figures setup_ns] [dict get $figures hold_ns]]
    }
  }
  close $slacks
  close $clocks
  foreach name {SIGNOFF_MODE SCENE_CORNER SCENE_SPEF SCENE_OUTPUT} { unset ::env($name) }
  set ::env(STAGE_INPUT) $input
}

# In a scene session: worst slacks, the paths behind them, and in func the
# clock arrival at every macro clock pin, midway between early and late.
proc write_scene_figures {folder corner mode} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 4 > $folder/setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 4 > $folder/hold.rpt
  set handle [open $folder/figures.tsv w]
  foreach {name side} {setup max hold min} {
    puts $handle [format "%s_ns\t%.4f" $name [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    puts $handle [format "%s_tns_ns\t%.4f" $name [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  if {$mode eq "func"} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^[AB]_CLK$} $pin]} continue
        set name "[$inst getName]/$pin"
        set time [clock_arrival [string map {[ \\[ ] \\]} $name] $corner]
        if {$time eq ""} { error "no clock arrival at $name" }
        puts $handle [format "arrival\t%s\t%.4f" $name $time]
      }
    }
  }
  close $handle
}

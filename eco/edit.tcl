set stage_dir $::env(STAGE_DIR)
set top $::env(TOP)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "edit: no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "edit: no net $name" }
  return $net
}

proc find_pin {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "edit: no pin $inst_name/$pin" }
  return $iterm
}

# EDITS
# The spares and their tie nets are dont-touch in the database, which also
# bars a connection change, so each one is released where the fix touches it.
set touched {}
set handle [open $::env(ECO_EDITS)]
foreach edit [split [string trim [read $handle]] \n] {
  set kind [lindex $edit 0]
  switch $kind {
    net {
      set net [odb::dbNet_create $block [lindex $edit 1]]
      $net setSigType SIGNAL
      lappend touched [lindex $edit 1]
    }
    disconnect {
      set iterm [find_pin [lindex $edit 1] [lindex $edit 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "edit: [lindex $edit 1]/[lindex $edit 2] is not connected" }
      [$iterm getInst] setDoNotTouch 0
      $net setDoNotTouch 0
      lappend touched [$net getName]
      $iterm disconnect
    }
    connect {
      set iterm [find_pin [lindex $edit 1] [lindex $edit 2]]
      set net [find_net [lindex $edit 3]]
      [$iterm getInst] setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm connect $net
      lappend touched [lindex $edit 3]
    }
    rename {
      set inst [find_inst [lindex $edit 1]]
      if {![$inst rename [lindex $edit 2]]} { error "edit: cannot rename [lindex $edit 1]" }
    }
    default { error "edit: unknown edit $kind" }
  }
}
close $handle

# WIRES OF THE TOUCHED NETS
# Every net that gained or lost a pin is routed again; the rest keep theirs.
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set handle [open $stage_dir/touched.txt w]
puts $handle [join [lsort -unique [lmap name $touched { string map {\\ {}} $name }]] \n]
close $handle
puts "edit: [llength $touched] nets touched"

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def

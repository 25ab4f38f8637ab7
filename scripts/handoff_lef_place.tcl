source [file join [file dirname [file normalize [info script]]] check_design.tcl]

set name handoff_lef
set lef [check_env $name CHECK_LEF]
set output [check_env $name CHECK_OUTPUT]
set cell [check_env $name CHECK_CELL]
if {![file exists $lef]} {
  check_abort $name "no LEF at $lef"
}
puts "LEF BEGIN"
read_lef $::TECH_LEF
read_lef $lef
puts "LEF END"

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $cell]
if {$master eq "NULL"} {
  check_abort $name "$lef holds no $cell"
}

# EMPTY DIE
# The block is placed once, 100 um in from the corner of a die that leaves
# that much room on every side.
set margin [expr {100 * $dbu}]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip handoff_die]
$block setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]]
set inst [odb::dbInst_create $block $master u_block]
$inst setOrigin $margin $margin
$inst setPlacementStatus PLACED
write_def [file rootname $output].def

# PLACED BLOCK
# Sizes in microns, shapes in die coordinates of the placed instance.
proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
proc placed_box {box} {
  lassign [$::inst getOrigin] x y
  list [microns [expr {$x + [$box xMin]}]] [microns [expr {$y + [$box yMin]}]] \
    [microns [expr {$x + [$box xMax]}]] [microns [expr {$y + [$box yMax]}]]
}

set handle [open $output w]
puts $handle "class [$master getType]"
puts $handle "size [microns [$master getWidth]] [microns [$master getHeight]]"
puts $handle "origin [microns [lindex [$inst getOrigin] 0]] [microns [lindex [$inst getOrigin] 1]]"
puts $handle "status [$inst getPlacementStatus] [$inst getOrient]"
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $handle [concat pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
        [[$box getTechLayer] getName] [placed_box $box]]
    }
  }
}
foreach box [$master getObstructions] {
  puts $handle [concat obstruction [[$box getTechLayer] getName] [placed_box $box]]
}
close $handle

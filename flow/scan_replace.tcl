# SCAN FLOPS
# Each flop is rebuilt on the scan flop under its own name and nets. The scan
# flop has two more pins, so the database cannot swap the master in place. A
# flop without a reset keeps the tie that synthesis gave its RESET_B. The few
# stronger flops get the single-strength scan flop too, and repair resizes
# them where their load needs it.
set block [ord::get_db_block]
set scan_flop [[ord::get_db] findMaster $SCAN_FLOP_CELL]
set scan_replaced 0

foreach inst [$block getInsts] {
  if {![string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} { continue }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_flop $name]
  foreach {pin net} $nets { [$inst findITerm $pin] connect $net }
  incr scan_replaced
}

# SCAN ENABLE
# The chains come later, but every SE pin is driven from the start, so the
# checks see no floating input. The spare flops keep theirs on the ties.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $scan_flop && ![string match spare_* [$inst getName]]} {
    [$inst findITerm SCE] connect $scan_enable
  }
}
puts "scan: $scan_replaced flops on $SCAN_FLOP_CELL"

# Builds a layout whose group 2 root is only three delay cells behind group 1,
# which the stagger check must fail. CHECK_DEF names the layout to copy and
# CHECK_OUTPUT the DEF to write.
source [file join [file dirname [file normalize [info script]]] .. .. scripts check_design.tcl]
set output [check_env short_step CHECK_OUTPUT]
load_design short_step slow

# BYPASS
# The loads of the step's last cell move to the output of its third cell.
set block [ord::get_db_block]
set third [$block findInst {u_stagger.g_step\[2\].u_step.g_cell\[2\].u_cell}]
set last [$block findInst {u_stagger.g_step\[2\].u_step.g_cell\[11\].u_cell}]
if {$third eq "NULL" || $last eq "NULL"} {
  check_abort short_step "no delay cells of step 2"
}
set early_net [[$third findITerm X] getNet]
set late_net [[$last findITerm X] getNet]
foreach iterm [$late_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $early_net
  }
}
write_def $output
puts "wrote $output"

# HOLD MARGIN
set HOLD_MARGIN 0.05

# SETUP MARGIN
# The extracted wires of the long reset nets read up to 0.3 ns worse than
# their estimates, so setup is repaired with 0.8 ns in hand at every stage.
set SETUP_MARGIN 0.8
set SRAM_HOLD_EXTRA 0.05
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match *_CLK [[$iterm getMTerm] getName]]} {
      lappend macro_clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# A pin's uncertainty replaces the clock's 0.05 ns of the constraints.
set_clock_uncertainty -hold [expr {0.05 + $SRAM_HOLD_EXTRA}] $macro_clock_pins

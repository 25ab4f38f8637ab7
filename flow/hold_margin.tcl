# HOLD MARGIN
set HOLD_MARGIN 0.05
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

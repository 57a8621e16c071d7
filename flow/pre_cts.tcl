source $::env(DESIGN_DIR)/clock_wires.tcl

# SRAM CLOCK PINS
# The tree builder would give the SRAM clock pins a macro tree of their own
# that spans the die, across the bank column. They leave the clock net for
# the build and join a branch of the register tree next to them afterwards.
set ::kd_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      lappend ::kd_sram_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins off the tree for the build: [llength $::kd_sram_clocks]"

yosys -import

set top [lindex $argv 0]
set out [lindex $argv 1]
set here [file dirname [file normalize [info script]]]

# ONE VERSION
# Flattened, with every clock gate turned into enables of its flops, and with
# the SRAM wrappers removed so that their pins become ports of the unit.
proc build {version sources} {
  global top here
  design -reset
  read_verilog $here/cell_models.v
  read_slang --top $top $here/sram_ports.sv {*}$sources
  hierarchy -top $top
  yosys proc -norom
  flatten
  memory
  memory_map
  opt_clean
  formalff -declockgate
  opt_clean

  if {[llength [tee -q -s result.string select -list $top/t:\$dlatch* $top/t:\$_DLATCH*]] > 0} {
    error "$version: a latch is left after the clock gates were removed"
  }
  if {[llength [tee -q -s result.string select -list $top/t:\$mem*]] > 0} {
    error "$version: a memory is left after mapping"
  }
  set clocks [lsort -unique [tee -q -s result.string select -list $top/t:\$*dff* %ci1:+\[CLK\] w:* %i]]
  if {$clocks ne [list $top/clk]} {
    error "$version: flops are clocked by $clocks instead of clk alone"
  }

  set memories [tee -q -s result.string select -list $top/t:kd_sram_*]
  if {[llength $memories] > 0} {
    expose -evert {*}$memories
  }
  yosys rename $top $version
  design -stash $version
}

build original $::env(MUTANT_ORIGINAL)
build mutant $::env(MUTANT_MUTANT)

design -reset
design -copy-from original -as original original
design -copy-from mutant -as mutant mutant

# STATE AT THE PORTS
# Every flop output becomes a port, so that the miter can start both versions
# from the same state and compare them.
expose -dff original
expose -dff mutant
opt_clean
write_rtlil $out/models.rtlil
write_json $out/models.json

# Writes the [power] feed points of signoff/kediri_dce.toml: every crossing of
# a chip TopMetal2 strap with a block TopMetal1 strap of the same net. The chip
# straps run east to west, VDD and VSS alternating every 75 um with a VDD
# strap on the block's centre line, the sparsest that the integration notes
# allow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
set block [ord::get_db_block]

# BLOCK STRAPS
set straps {VDD {} VSS {}}
foreach bterm [$block getBTerms] {
  set net [[$bterm getNet] getName]
  if {$net ni {VDD VSS}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        dict lappend straps $net [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
          [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      }
    }
  }
}

# CHIP STRAPS
set centre [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2.0}]
set rows {VDD {} VSS {}}
for {set step -8} {$step <= 8} {incr step} {
  dict lappend rows [expr {$step % 2 == 0 ? "VDD" : "VSS"}] [expr {round(100 * ($centre + 75.0 * $step)) / 100.0}]
}

# FEED POINTS
set out [open $::env(POWER_SOURCES) w]
foreach net {VDD VSS} {
  set xs [lsort -real -index 0 -unique [dict get $straps $net]]
  puts $out "sources.$net = \["
  foreach y [dict get $rows $net] {
    set points {}
    foreach strap $xs {
      lassign $strap x low high
      if {$low <= $y && $y <= $high} {
        lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
      }
    }
    if {[llength $points] != [llength $xs]} {
      puts "power_sources: a chip strap at $y um misses a $net strap"
      exit 1
    }
    puts $out "  [join $points {, }],"
  }
  puts $out "\]"
}
close $out
puts "power_sources: [dict size $straps] nets written to $::env(POWER_SOURCES)"

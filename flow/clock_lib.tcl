global block clock
set block [ord::get_db_block]
set clock clk_core

# MACRO CROSSINGS
# Macro outlines with a 4 um halo, and whether a straight line between two
# points passes over one, where the clock can cross only on Metal5 between
# the grid straps.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu 4]
    lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set ::kd_crossing_penalty [ord::microns_to_dbu $::env(KD_MACRO_CROSSING)]

proc crosses_macro {x0 y0 x1 y1} {
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$high_x <= $left || $low_x >= $right || $high_y <= $bottom || $low_y >= $top} {
      continue
    }
    set enter 0.0
    set leave 1.0
    set inside 1
    foreach {p q} [list [expr {$x0 - $x1}] [expr {$x0 - $left}] [expr {$x1 - $x0}] [expr {$right - $x0}] \
                        [expr {$y0 - $y1}] [expr {$y0 - $bottom}] [expr {$y1 - $y0}] [expr {$top - $y0}]] {
      if {$p == 0} {
        if {$q < 0} {
          set inside 0
          break
        }
      } elseif {$p < 0} {
        set enter [expr {max($enter, double($q) / $p)}]
      } else {
        set leave [expr {min($leave, double($q) / $p)}]
      }
    }
    if {$inside && $enter < $leave} {
      return 1
    }
  }
  return 0
}

proc retime {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Late arrival in ns of the rising clock edge at a pin, at a corner.
proc arrival {pin corner} {
  global clock
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> at name] && $at eq $corner && $name eq $clock} {
      set time [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
}

proc pin_named {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc is_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

# The register clock pins of the flops that launch into the pins of an SRAM
# port or capture from them.
proc sram_partners {inst port_name} {
  set port [string index $port_name 0]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string index $name 0] ne $port || $name eq $port_name || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs [sta_pin $iterm]
    } else {
      lappend outputs [sta_pin $iterm]
    }
  }
  set partners {}
  if {[llength $inputs] > 0} {
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {![get_property $start is_port]} {
        lappend partners [$start instance]
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      if {![get_property $end is_port]} {
        lappend partners [$end instance]
      }
    }
  }
  set pins {}
  foreach partner [lsort -unique $partners] {
    if {[string match RM_* [get_name [$partner cell]]]} {
      continue
    }
    foreach pin [get_pins -of_objects $partner] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# SRAM HEADS
# The second buffer of each SRAM head takes the size, or the delay cell,
# that puts the macro's clock nearest 0.15 ns ahead of the middle of its
# partner flops at the slow corner, with at least 0.05 ns of lead at both
# corners and at most 0.45 ns where one can. The global route then moves
# the latest partner flops up to 0.19 ns later against the macro's clock
# (the spare cell trial of the twentieth run), so the aim stays below the
# middle of the window.
proc lead_window {clock_pins partners corner} {
  set times [lmap pin $partners {arrival $pin $corner}]
  set leads {}
  foreach clock_pin $clock_pins {
    set at [arrival $clock_pin $corner]
    lappend leads [expr {[tcl::mathfunc::min {*}$times] - $at}] [expr {[tcl::mathfunc::max {*}$times] - $at}]
  }
  return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

proc tune_sram_heads {} {
  global block
  foreach inst [$block getInsts] {
    if {![string match clksram_*_pins [$inst getName]]} {
      continue
    }
    set clock_pins {}
    set partners {}
    foreach sink [[[driver_of_inst $inst] getNet] getITerms] {
      if {[$sink getIoType] eq "INPUT"} {
        lappend clock_pins [sta_pin $sink]
        lappend partners {*}[sram_partners [$sink getInst] [[$sink getMTerm] getName]]
      }
    }
    set partners [lsort -unique $partners]
    set best ""
    foreach master $::env(KD_SRAM_TUNE_CELLS) {
      $inst swapMaster [[ord::get_db] findMaster $master]
      sta::worst_slack_cmd max
      lassign [lead_window $clock_pins $partners slow] slow_low slow_high
      lassign [lead_window $clock_pins $partners fast] fast_low fast_high
      set miss [expr {max(0.0, 0.05 - $slow_low) + max(0.0, 0.05 - $fast_low) + max(0.0, $slow_high - 0.45)}]
      set score [list $miss [expr {abs(($slow_low + $slow_high) / 2.0 - 0.15)}]]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0] - 1e-6
          || abs([lindex $score 0] - [lindex $best 0]) <= 1e-6 && [lindex $score 1] < [lindex $best 1]} {
        set best [list {*}$score $master $slow_low $slow_high $fast_low $fast_high]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 2]]
    puts [format "SRAM head %s: %s, lead %.3f to %.3f ns slow, %.3f to %.3f fast, %d partner flops" \
      [$inst getName] {*}[lrange $best 2 end] [llength $partners]]
  }
}

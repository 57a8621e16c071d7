global block clock tree
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again before the tree is trimmed and the
# timing repaired.
set ::clock_tree_built 1
source $::env(KD_SDC_FILE)
source $::env(DESIGN_DIR)/clock_wires.tcl

set block [ord::get_db_block]
set clock clk_core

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

# TREE NETS
# The buffered nets of the tree above the clock gates, with the place and
# the arrival of their driver. A pin that has to move joins the one whose
# arrival suits it best.
proc map_tree {} {
  global block tree
  retime
  set tree {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq "" || [is_gate [$driver getInst]]} {
      continue
    }
    set above $driver
    while {$above ne "" && ![is_gate [$above getInst]]} {
      set input [pin_named [$above getInst] A]
      if {$input eq "" || [llength [[$input getNet] getBTerms]] > 0} {
        break
      }
      set above [driver_of [$input getNet]]
    }
    if {$above ne "" && [is_gate [$above getInst]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set output [sta_pin $driver]
    set slow [arrival $output slow]
    set fast [arrival $output fast]
    if {$slow ne "" && $fast ne ""} {
      dict set tree [$net getName] [list $net $x $y $slow $fast [expr {[llength [$net getITerms]] - 1}]]
    }
  }
}

# Moves a pin to the tree net whose arrival falls inside the window at both
# corners, as near to the pin as possible, and takes away the buffers that
# drive nothing any more. Returns whether it moved.
proc move_pin {iterm slow_window fast_window} {
  global tree block
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 900000
  dict for {name entry} $tree {
    lassign $entry net net_x net_y slow fast sinks
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$sinks >= 8 || $distance >= $best_distance || $net eq [$iterm getNet]
        || [[driver_of $net] getInst] eq [$iterm getInst]} {
      continue
    }
    if {$slow + 0.02 < [lindex $slow_window 0] || $slow + 0.02 > [lindex $slow_window 1]
        || $fast + 0.01 < [lindex $fast_window 0] || $fast + 0.01 > [lindex $fast_window 1]} {
      continue
    }
    set best $name
    set best_distance $distance
  }
  if {$best eq ""} {
    return 0
  }
  set old [$iterm getNet]
  set net [lindex [dict get $tree $best] 0]
  $iterm disconnect
  $iterm connect $net
  dict set tree $best [lreplace [dict get $tree $best] 5 5 [expr {[lindex [dict get $tree $best] 5] + 1}]]
  while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [lindex [$old getITerms] 0]
    set input [pin_named [$driver getInst] A]
    set above [expr {$input eq "" ? "" : [$input getNet]}]
    dict unset tree [$old getName]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $old
    if {$above eq ""} {
      break
    }
    set old $above
  }
  return 1
}

# EARLY AND LATE BRANCHES
# A branch is a clock gate and its flops, or else a leaf buffer and its
# flops. Branches whose flops arrive more than 0.3 ns before the latest
# flop join a later tree net, and branches that hold the latest flops an
# earlier one, so that the flops span less than 0.35 ns at the slow corner.
proc branches {} {
  global clock
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [$pin instance]
    set master [get_name [$inst cell]]
    if {[string match *lgcp* $master] || [string match RM_* $master]} {
      continue
    }
    set leaf [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    set branch $leaf
    while {$branch ne "" && ![is_gate [$branch getInst]]} {
      set input [pin_named [$branch getInst] A]
      set branch [expr {$input eq "" || [llength [[$input getNet] getBTerms]] > 0 ? "" : [driver_of [$input getNet]]}]
    }
    if {$branch eq ""} {
      set branch $leaf
    }
    dict lappend found [[$branch getInst] getName] $pin
  }
  return $found
}

# A leaf buffer drives clock pins only. A buffer that also drives others
# heads part of the tree and stays where it is.
proc drives_flops_only {inst} {
  foreach iterm [[[driver_of_inst $inst] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
}

for {set pass 0} {$pass < 2} {incr pass} {
  map_tree
  set groups [branches]
  set times {}
  dict for {name pins} $groups {
    dict set times $name [lmap pin $pins {arrival $pin slow}]
  }
  set all [concat {*}[dict values $times]]
  set latest [tcl::mathfunc::max {*}$all]
  set earliest [tcl::mathfunc::min {*}$all]
  set floor [expr {$latest - 0.3}]
  set moved 0
  dict for {name values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$low >= $floor && $high <= $latest - 0.05} {
      continue
    }
    set inst [$block findInst $name]
    set input [pin_named $inst [expr {[is_gate $inst] ? "CLK" : "A"}]]
    if {[llength [[$input getNet] getBTerms]] > 0 || ![is_gate $inst] && ![drives_flops_only $inst]} {
      continue
    }
    set at [arrival [sta_pin $input] slow]
    set window [list [expr {$at + $floor - $low}] [expr {$at + $latest - 0.05 - $high}]]
    if {[lindex $window 0] > [lindex $window 1]} {
      continue
    }
    if {$low < $floor || $high > $latest - 0.02} {
      incr moved [move_pin $input $window {0.0 100.0}]
    }
  }
  puts [format "Clock trim, pass %d: flops from %.3f to %.3f ns at the slow corner, %d branches moved" $pass $earliest $latest $moved]
}

# SRAM CLOCK PINS
# Each SRAM clock pin should lead the flops that launch into its port and
# capture from it by 0.02 to 0.45 ns at both corners, inside the 0 to 0.5
# ns of the specification. It joins the tree net that gives it that lead.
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

for {set pass 0} {$pass < 2} {incr pass} {
  map_tree
  set misses {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach port_name {A_CLK B_CLK} {
      set clock_iterm [pin_named $inst $port_name]
      if {$clock_iterm eq "" || [$clock_iterm getNet] eq "NULL"} {
        continue
      }
      set partners [sram_partners $inst $port_name]
      set windows {}
      set fits 1
      foreach corner {slow fast} {
        set times [lmap pin $partners {arrival $pin $corner}]
        set sram [arrival [sta_pin $clock_iterm] $corner]
        set first [tcl::mathfunc::min {*}$times]
        set last [tcl::mathfunc::max {*}$times]
        if {$first - $sram < 0.02 || $last - $sram > 0.45} {
          set fits 0
        }
        dict set windows $corner [list [expr {$last - 0.45}] [expr {$first - 0.02}]]
      }
      if {!$fits && ![move_pin $clock_iterm [dict get $windows slow] [dict get $windows fast]]} {
        lappend misses "[$inst getName]/$port_name"
      }
    }
  }
  puts "Clock trim, pass $pass: SRAM clock pins without a fitting net: [llength $misses] $misses"
}

# TIMING REPAIR
global_connect
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

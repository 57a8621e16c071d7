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

# The nets that an instance drives, directly or through buffers.
proc downstream {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[dict exists $found [$net getName]]} {
        continue
      }
      dict set found [$net getName] 1
      foreach sink [$net getITerms] {
        if {[$sink getIoType] eq "INPUT" && [[$sink getMTerm] getSigType] ne "CLOCK"} {
          lappend queue [$sink getInst]
        }
      }
    }
  }
  return $found
}

# Moves a pin to the tree net whose arrival falls inside the window at both
# corners, as near to the pin as possible, and takes away the buffers that
# drive nothing any more. Returns whether it moved.
proc move_pin {iterm slow_window fast_window {reach 800}} {
  global tree block
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set below [downstream [$iterm getInst]]
  set best ""
  set best_distance [expr {$reach * 1000}]
  dict for {name entry} $tree {
    lassign $entry net net_x net_y slow fast sinks
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$sinks >= 8 || $distance >= $best_distance || $net eq [$iterm getNet] || [dict exists $below $name]} {
      continue
    }

    # The new wire, in mm, adds its driver's load and its own RC delay.
    set wire [expr {$distance / 1e6}]
    set slow [expr {$slow + 0.02 + 0.03 * $wire + 0.05 * $wire * $wire}]
    set fast [expr {$fast + 0.01 + 0.015 * $wire + 0.025 * $wire * $wire}]
    if {$slow < [lindex $slow_window 0] || $slow > [lindex $slow_window 1]
        || $fast < [lindex $fast_window 0] || $fast > [lindex $fast_window 1]} {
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
# flops. The tree is built without balancing the gated branches, which would
# put a long delay chain ahead of all other flops. Instead every branch whose
# flops fall outside 0.15 ns of the median arrival joins the tree net that
# brings them inside, and a branch that spans more than that is centred.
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

# A leaf buffer drives clock pins and the tree builder's dummy loads only. A
# buffer that drives others heads part of the tree and stays where it is.
proc is_leaf {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink getIoType] eq "INPUT" && [[$sink getMTerm] getSigType] ne "CLOCK"
          && ![string match clkload* [[$sink getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

for {set pass 0} {$pass < 4} {incr pass} {
  map_tree
  set groups [branches]
  set times {}
  dict for {name pins} $groups {
    dict set times $name [lmap pin $pins {arrival $pin slow}]
  }
  set all [lsort -real [concat {*}[dict values $times]]]
  set middle [lindex $all [expr {[llength $all] / 2}]]
  set low_limit [expr {$middle - 0.15}]
  set high_limit [expr {$middle + 0.15}]
  set moved 0
  dict for {name values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$low >= $low_limit && $high <= $high_limit} {
      continue
    }
    set inst [$block findInst $name]
    set input [pin_named $inst [expr {[is_gate $inst] ? "CLK" : "A"}]]
    if {[llength [[$input getNet] getBTerms]] > 0 || ![is_gate $inst] && ![is_leaf $inst]} {
      continue
    }
    set at [arrival [sta_pin $input] slow]
    set window [list [expr {$at + $low_limit - $low}] [expr {$at + $high_limit - $high}]]
    if {[lindex $window 0] > [lindex $window 1]} {
      set shift [expr {$middle - ($low + $high) / 2.0}]
      set window [list [expr {$at + $shift - 0.05}] [expr {$at + $shift + 0.05}]]
    }
    incr moved [move_pin $input $window {0.0 100.0}]
  }
  puts [format "Clock trim, pass %d: flops from %.3f to %.3f ns at the slow corner, median %.3f, %d branches moved" \
    $pass [lindex $all 0] [lindex $all end] $middle $moved]
}
retime
set all [lsort -real [concat {*}[lmap pins [dict values [branches]] {lmap pin $pins {arrival $pin slow}}]]]
puts [format "Clock trim: flops from %.3f to %.3f ns at the slow corner" [lindex $all 0] [lindex $all end]]

# SRAM CLOCK PINS
# Each SRAM clock pin should lead the flops that launch into its port and
# capture from it by 0.04 to 0.35 ns at both corners (0.06 at the fast one,
# whose wire estimate is rougher), inside the 0 to 0.5 ns of the
# specification and close enough to keep the skew. It joins the tree net
# that gives it that lead.
for {set pass 0} {$pass < 4} {incr pass} {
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
        set margin [expr {$corner eq "fast" ? 0.06 : 0.04}]
        if {$first - $sram < $margin || $last - $sram > 0.35} {
          set fits 0
        }
        dict set windows $corner [list [expr {$last - 0.35}] [expr {$first - $margin}]]
      }
      if {$fits} {
        continue
      }
      set slow_window [dict get $windows slow]
      set fast_window [dict get $windows fast]
      if {![move_pin $clock_iterm $slow_window $fast_window]} {
        # Where the partners spread too far for that, the pin leads the
        # earliest of them by 0.04 to 0.5 ns, as the specification allows.
        set slow_window [list [expr {[lindex $slow_window 1] - 0.46}] [lindex $slow_window 1]]
        set fast_window [list [expr {[lindex $fast_window 1] - 0.44}] [lindex $fast_window 1]]
        if {![move_pin $clock_iterm $slow_window $fast_window 2500]} {
          lappend misses "[$inst getName]/$port_name"
        }
      }
    }
  }
  puts "Clock trim, pass $pass: [llength $misses] SRAM clock pins without a fitting net"
}


source $::env(DESIGN_DIR)/estimates.tcl
source $::env(DESIGN_DIR)/clock_lib.tcl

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

# CLOCK GATE CLONES
# A gate whose flops spread across the die heads a deep tree of long wires
# below it, and the builder then delays every other flop to match. Each such
# gate is cloned, one copy at the middle of each group of nearby flops, so
# that every gated tree stays local and the main tree reaches the copies.
set block [ord::get_db_block]
set group_span [expr {[ord::microns_to_dbu $::env(KD_GATE_SPAN)]}]

proc span_of {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Sinks in k groups by k-means on their places, seeded along the longer side.
proc group_sinks {points count} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set point [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [lrange $point 1 2]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point pin x y
      set best 0
      set best_distance ""
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set moved 0
    for {set index 0} {$index < $count} {incr index} {
      set group [lindex $groups $index]
      if {[llength $group] == 0} {
        continue
      }
      set x [expr {([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]) / [llength $group]}]
      set y [expr {([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]]) / [llength $group]}]
      if {[list $x $y] ne [lindex $centres $index]} {
        set moved 1
      }
      lset centres $index [list $x $y]
    }
    if {!$moved} {
      break
    }
  }
  return [lmap group $groups {
    if {[llength $group] == 0} {
      continue
    }
    set group
  }]
}

set gates 0
set copies 0
foreach gate [$block getInsts] {
  if {![string match *lgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set gated [$output getNet]
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $gate} {
      set box [$iterm getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $points] < 16 || [span_of $points] <= $group_span && [llength $points] <= $::env(KD_GATE_SINKS)} {
    continue
  }
  set count 2
  while {1} {
    set groups [group_sinks $points $count]
    set widest [tcl::mathfunc::max {*}[lmap group $groups {span_of $group}]]
    set largest [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]]
    if {$widest <= $group_span && $largest <= $::env(KD_GATE_SINKS) || $count * 8 >= [llength $points]} {
      break
    }
    incr count
  }
  incr gates
  set index 0
  foreach group $groups {
    set x [expr {([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]) / [llength $group]}]
    set y [expr {([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]]) / [llength $group]}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
    foreach iterm [$gate getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[$gated getName]_$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
    incr index
  }
}
global_connect
puts "Clock gates: $gates cloned, $copies copies added"

# DESIGNED TREE
if {$::env(KD_CLOCK_TREE) eq "designed"} {
  source $::env(DESIGN_DIR)/clock_trunk.tcl
}

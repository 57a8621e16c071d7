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

# A group on both sides of a macro gets its middle on the macro, and the
# builder's buffers then stand on one side and drive the other across it.
# Such a group is split into the sinks on the side of its most central sink
# and the rest, until no group crosses a macro.
proc split_across_macros {groups} {
  set result {}
  while {[llength $groups] > 0} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
    set centre [lindex [lsort -integer -index 0 [lmap point $group {
      list [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}] {*}[lrange $point 1 2]
    }]] 0]
    lassign [lrange $centre 1 2] mx my
    set near {}
    set far {}
    foreach point $group {
      if {[crosses_macro [lindex $point 1] [lindex $point 2] $mx $my]} {
        lappend far $point
      } else {
        lappend near $point
      }
    }
    lappend result $near
    if {[llength $far] > 0} {
      lappend groups $far
    }
  }
  return $result
}

# The builder leaves a net of one sink without levels, two stages short of
# the rest, so a group of one joins the nearest other group, whatever its
# span.
proc merge_single_sinks {groups} {
  while {[llength $groups] > 1} {
    set index [lsearch -exact [lmap group $groups {llength $group}] 1]
    if {$index < 0} {
      break
    }
    set single [lindex $groups $index 0]
    lassign [lrange $single 1 2] x y
    set groups [lreplace $groups $index $index]
    set best 0
    set best_distance ""
    for {set other 0} {$other < [llength $groups]} {incr other} {
      set points [lindex $groups $other]
      set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / [llength $points]}]
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    lset groups $best [concat [lindex $groups $best] [list $single]]
  }
  return $groups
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
  set groups [merge_single_sinks [split_across_macros $groups]]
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

set block [ord::get_db_block]
set db [ord::get_db]

# GRID
# The core is cut into squares of about KD_SPARE_PITCH um. Each square that
# holds at least KD_SPARE_MIN_CELLS placed logic cells gets one cluster at
# the middle of its logic, so the clusters follow the standard-cell area
# round the macros.
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $::env(KD_SPARE_PITCH)]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu 6]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc on_macro {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set squares [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $step_x))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / $step_y))}]
  dict lappend squares "$column $row" [list $x $y]
  lappend logic [list $x $y]
}

# MIX
# The same mix in every cluster, except that a pair written A/B gives A to
# the squares whose column and row add up to an even number and B to the
# others, so that both kinds stand within a pitch.
set mix $::env(KD_SPARE_CELLS)
set tie_fanout 8
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set clock_net [[$block findBTerm clk_core] getNet]

set clusters 0
set untouched {}
set counts [dict create]
set ties 0
set sites {}
set order [lmap key [dict keys $squares] {list $key [llength [dict get $squares $key]]}]
foreach entry [lsort -integer -decreasing -index 1 $order] {
  lassign $entry key count
  set points [dict get $squares $key]
  if {$count < $::env(KD_SPARE_MIN_CELLS)} {
    continue
  }
  lassign $key column row
  set x_sum 0.0
  set y_sum 0.0
  foreach point $points {
    set x_sum [expr {$x_sum + [lindex $point 0]}]
    set y_sum [expr {$y_sum + [lindex $point 1]}]
  }
  set x [expr {round($x_sum / [llength $points])}]
  set y [expr {round($y_sum / [llength $points])}]

  # The middle of logic on both sides of a macro lies on it, and the cluster
  # then goes to the logic cell nearest that middle.
  if {[on_macro $x $y $macro_boxes]} {
    set best ""
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$point]
      }
    }
    lassign [lrange $best 1 2] x y
  }

  # Logic that fills the edges of two squares would get two clusters side
  # by side, so a cluster closer than 0.6 pitches to a fuller square's is
  # left out.
  set near 0
  foreach site $sites {
    if {abs([lindex $site 2] - $x) + abs([lindex $site 3] - $y) < 0.6 * $pitch} {
      set near 1
    }
  }
  if {$near} {
    continue
  }
  lappend sites [list $column $row $x $y]
}

# REACH
# Logic that no square's cluster serves within KD_SPARE_REACH um, such as
# the port buffers along the west edge where the squares are nearly empty,
# gets a cluster at the middle of the far cells round the farthest one.
set reach [ord::microns_to_dbu $::env(KD_SPARE_REACH)]
proc nearest_site {x y sites} {
  set best ""
  foreach site $sites {
    set distance [expr {abs([lindex $site 2] - $x) + abs([lindex $site 3] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
while {1} {
  set far {}
  set farthest ""
  foreach point $logic {
    set distance [nearest_site {*}$point $sites]
    if {$distance > $reach} {
      lappend far $point
      if {$farthest eq "" || $distance > [lindex $farthest 0]} {
        set farthest [list $distance {*}$point]
      }
    }
  }
  if {$farthest eq ""} {
    break
  }
  lassign [lrange $farthest 1 2] fx fy
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach point $far {
    if {abs([lindex $point 0] - $fx) + abs([lindex $point 1] - $fy) <= $reach / 2} {
      set x_sum [expr {$x_sum + [lindex $point 0]}]
      set y_sum [expr {$y_sum + [lindex $point 1]}]
      incr count
    }
  }
  set x [expr {round($x_sum / $count)}]
  set y [expr {round($y_sum / $count)}]
  if {[on_macro $x $y $macro_boxes]} {
    set x $fx
    set y $fy
  }
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $step_x))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / $step_y))}]
  if {[lsearch -exact [lmap site $sites {lrange $site 0 1}] [list $column $row]] >= 0} {
    utl::error FLW 921 "logic at [ord::dbu_to_microns $fx] [ord::dbu_to_microns $fy] um is out of reach, but its square already holds a cluster"
  }
  lappend sites [list $column $row $x $y]
}

# CLUSTERS
foreach site $sites {
  lassign $site column row x y
  set name [format "spare_c%dr%d" $column $row]
  set tied_low {}
  set tied_high {}
  set index 0
  foreach entry $mix {
    set kinds [split $entry /]
    set kind [lindex $kinds [expr {($column + $row) % [llength $kinds]}]]
    set master [$db findMaster $kind]
    if {$master eq "NULL"} {
      utl::error FLW 920 "spare cell $kind is not in the library"
    }
    set inst [odb::dbInst_create $block $master "${name}_[string map {sg13g2_ {}} $kind]_$index"]
    $inst setLocation [expr {$x + ($index % 4) * 4000}] [expr {$y + ($index / 4) * 3780}]
    $inst setPlacementStatus PLACED
    incr index
    dict incr counts $kind

    # Spare flops stay free of dont_touch, since the tree builder stops on
    # it. They join clk_core and the chains as ordinary sinks, with D tied
    # and the reset held off.
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend untouched $inst
      continue
    }
    set is_flop [expr {[$inst findITerm CLK] ne "NULL"}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$is_flop && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$is_flop && $pin eq "RESET_B"} {
        lappend tied_high $iterm
      } elseif {$is_flop && $pin in {SCD SCE}} {
        continue
      } else {
        lappend tied_low $iterm
      }
    }
    if {!$is_flop} {
      lappend untouched $inst
    }
  }

  # TIES
  # One tie cell for every eight tied pins, the kit's fanout limit. Gate
  # inputs fill the high tie of the reset pins first, since their value
  # does not matter.
  set room [expr {min($tie_fanout - [llength $tied_high], [llength $tied_low])}]
  if {$room > 0 && [llength $tied_high] > 0} {
    lappend tied_high {*}[lrange $tied_low 0 [expr {$room - 1}]]
    set tied_low [lrange $tied_low $room end]
  }
  set tie_index 0
  foreach {master pins} [list $tie_high $tied_high $tie_low $tied_low] {
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set tie [odb::dbInst_create $block $master "${name}_tie_$tie_index"]
      set net [odb::dbNet_create $block "${name}_tie_net_$tie_index"]
      foreach iterm [$tie getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $tie setLocation [expr {$x + 16000}] [expr {$y + $tie_index * 3780}]
      $tie setPlacementStatus PLACED
      lappend untouched $tie
      incr tie_index
      incr ties
    }
  }
  incr clusters
}

# Global connection skips dont_touch cells, so the supplies come first.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}

set summary [lmap kind [lsort [dict keys $counts]] {format "%s %d" [string map {sg13g2_ {}} $kind] [dict get $counts $kind]}]
puts [format "Spare cells: %d clusters on a %dx%d grid, %d cells (%s), %d ties" $clusters $columns $rows \
  [tcl::mathop::+ {*}[dict values $counts]] [join $summary ", "] $ties]

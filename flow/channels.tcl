global db block core_left rows segments occupied stacks row_ys row_height bank_height pair_of writes mouth_count
set db [ord::get_db]
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set side $::env(KD_BANK_SIDE)

# BANK PAIRS
# Pair p holds banks 2p and 2p+1 in name order, the upper one facing south.
# The column is where pair 0 stands.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set stacks {}
for {set pair 0} {$pair < 4} {incr pair} {
  set upper [box_of [lindex $banks [expr {2 * $pair}]]]
  set lower [box_of [lindex $banks [expr {2 * $pair + 1}]]]
  lappend stacks [list [lindex $lower 0] [lindex $lower 1] [lindex $upper 2] [lindex $upper 3]]
}
set column_x [lindex [lindex $stacks 0] 0]
set column_right [lindex [lindex $stacks 0] 2]
set bank_height [expr {[lindex [box_of [lindex $banks 0]] 3] - [lindex [box_of [lindex $banks 0]] 1]}]
set column_pairs 0
set column_bottom [lindex [lindex $stacks 0] 1]
foreach stack $stacks {
  if {abs([lindex $stack 0] - $column_x) < 0.01} {
    incr column_pairs
    set column_bottom [expr {min($column_bottom, [lindex $stack 1])}]
  }
}

# ROWS
# Row pieces by height, with their orientation, for the cells placed here.
# The rows under the macros are cut already.
set rows {}
set segments {}
foreach row [$block getRows] {
  set y [ord::dbu_to_microns [lindex [$row getOrigin] 1]]
  set box [$row getBBox]
  dict set rows $y [$row getOrient]
  dict lappend segments $y [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set row_ys [lsort -real [dict keys $rows]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set occupied {}

# Places a cell of the given width in the row at y, as near to x as the
# cells already placed here allow, and returns the x or an empty string.
proc claim {y x width reach} {
  global occupied core_left segments
  set x [expr {$core_left + round(($x - $core_left) / 0.48) * 0.48}]
  set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
  for {set step 0} {$step <= $reach} {incr step} {
    foreach candidate [list [expr {$x + $step * 0.48}] [expr {$x - $step * 0.48}]] {
      set free 0
      foreach segment [dict get $segments $y] {
        if {$candidate >= [lindex $segment 0] - 0.001 && $candidate + $width <= [lindex $segment 1] + 0.001} {
          set free 1
        }
      }
      foreach span $taken {
        if {$candidate < [lindex $span 1] - 0.001 && [lindex $span 0] < $candidate + $width - 0.001} {
          set free 0
          break
        }
      }
      if {$free} {
        dict lappend occupied $y [list $candidate [expr {$candidate + $width}]]
        return $candidate
      }
    }
  }
  return ""
}

proc fix_cell {inst x y} {
  global rows
  $inst setOrient [dict get $rows $y]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
}

proc pin_of_master {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  return ""
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# MACRO TIES
# Synthesis leaves one tie cell of each kind for all constant pins, most of
# them the SRAMs' mask and test inputs. Each such macro pin gets a tie of its
# own in the rows in front of it, fixed, so that its net never leaves the
# pin. The flops without a reset keep the shared tie until global placement
# has put them somewhere, and then get ties in groups of neighbours.
set tie_count 0
set net_drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [lmap value [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] {ord::dbu_to_microns $value}] bottom top
  if {[$inst getOrient] eq "R0"} {
    set candidates [lreverse [lmap y $row_ys {expr {$y + $row_height <= $bottom + 0.001 ? $y : [continue]}}]]
  } else {
    set candidates [lmap y $row_ys {expr {$y >= $top - 0.001 ? $y : [continue]}}]
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $net_drivers [$net getName]]} {
      dict set net_drivers [$net getName] [driver_master $net]
    }
    set master [dict get $net_drivers [$net getName]]
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
      set box [$iterm getBBox]
      lappend pins [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm $master]
    }
  }
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin x iterm master
    set tie [odb::dbInst_create $block [$db findMaster $master] "macro_tie_$tie_count"]
    set width [ord::dbu_to_microns [[$tie getMaster] getWidth]]
    set place ""
    foreach y [lrange $candidates 0 5] {
      set place [claim $y [expr {$x - $width / 2.0}] $width 10]
      if {$place ne ""} {
        break
      }
    }
    if {$place eq ""} {
      utl::error FLW 903 "no room for the tie of [$inst getName] [[$iterm getMTerm] getName]"
    }
    fix_cell $tie $place $y
    set net [odb::dbNet_create $block "macro_tie_net_$tie_count"]
    [output_pin $tie] connect $net
    $iterm disconnect
    $iterm connect $net
    incr tie_count
  }
}
foreach tie [$block getInsts] {
  if {[[$tie getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [$tie getPlacementStatus] ne "FIRM"} {
    set net [[output_pin $tie] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}
puts "Macro ties: $tie_count, one at each constant macro pin"

# CHANNEL MOUTHS
# The global router sees no track over a macro, on Metal5 either, so a net
# reaches a pair channel only at its ends. Every net between a pair's own
# logic and the rest of the design gets a fixed buffer at the channel end
# that faces the rest. Words, addresses and controls come in at the west
# end, or, for a pair off the column, at the end toward the passage. Read
# words leave at the east end for the egress strip, or, off the column, in
# front of the column's foot. A pair's own logic is what its bank outputs
# feed alone and what feeds its bank inputs alone.
set pair_of {}
for {set bank 0} {$bank < 8} {incr bank} {
  dict set pair_of [lindex $banks $bank] [expr {$bank / 2}]
}

proc is_tie {net} {
  return [expr {[driver_master $net] in {sg13g2_tielo sg13g2_tiehi}}]
}

proc is_clock {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
      return 1
    }
  }
  return 0
}

proc outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Read side, forward from the bank outputs.
set reads {}
set queue {}
foreach bank $banks {
  foreach net [outputs [$block findInst $bank]] {
    foreach sink [$net getITerms] {
      if {[$sink getIoType] eq "INPUT"} {
        dict set reads [[$sink getInst] getName] [dict get $pair_of $bank]
        lappend queue [$sink getInst]
      }
    }
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue inst]
  set label [dict get $reads [$inst getName]]
  foreach net [outputs $inst] {
    if {[is_clock $net]} {
      continue
    }
    foreach sink [$net getITerms] {
      set next [$sink getInst]
      if {[$sink getIoType] ne "INPUT" || [[$next getMaster] isBlock]} {
        continue
      }
      if {![dict exists $reads [$next getName]]} {
        dict set reads [$next getName] $label
        lappend queue $next
      } elseif {[dict get $reads [$next getName]] ni [list $label shared]} {
        dict set reads [$next getName] shared
        lappend queue $next
      }
    }
  }
}

# Write side, back from the bank inputs and from the clock gates of the
# capture flops, for as long as a cell feeds one pair alone.
set writes {}
foreach bank $banks {
  foreach iterm [[$block findInst $bank] getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [is_clock $net] || [is_tie $net]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver getIoType] eq "OUTPUT"} {
        set name [[$driver getInst] getName]
        set pair [dict get $pair_of $bank]
        dict set writes $name [expr {[dict exists $writes $name] && [dict get $writes $name] ne $pair ? "shared" : $pair}]
      }
    }
  }
}
dict for {name label} $reads {
  set inst [$block findInst $name]
  if {$label eq "shared" || [pin_of_master $inst CLK] eq ""} {
    continue
  }
  set driver [driver_of_net [[pin_of_master $inst CLK] getNet]]
  if {$driver ne "" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
    dict set writes [[$driver getInst] getName] $label
  }
}

proc sink_pair {sink} {
  global pair_of writes
  set inst [$sink getInst]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[dict exists $pair_of [$inst getName]] ? [dict get $pair_of [$inst getName]] : "other"}]
  }
  return [expr {[dict exists $writes [$inst getName]] ? [dict get $writes [$inst getName]] : "other"}]
}

set changed 1
while {$changed} {
  set changed 0
  dict for {name label} $writes {
    if {$label eq "shared"} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [is_clock $net] || [is_tie $net]} {
        continue
      }
      set driver [driver_of_net $net]
      if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [dict exists $writes [[$driver getInst] getName]]} {
        continue
      }
      set alone 1
      foreach sink [$net getITerms] {
        if {[$sink getIoType] eq "INPUT" && [sink_pair $sink] ne $label} {
          set alone 0
        }
      }
      if {$alone} {
        dict set writes [[$driver getInst] getName] $label
        set changed 1
      }
    }
  }
}

# Buffer places in a band beside a channel end, every other cell width, so
# that their pins stay reachable. The band reaches half a bank above and
# below the channel, to spread the nets that fan out from it, and grows away
# from the channel.
proc band {pair count width toward_west edge} {
  global stacks row_ys row_height bank_height
  lassign [lindex $stacks $pair] left bottom right top
  set low [expr {$bottom + $bank_height / 2.0}]
  set high [expr {$top - $bank_height / 2.0}]
  set band_rows [lmap y $row_ys {expr {$y >= $low - 0.001 && $y + $row_height <= $high + 0.001 ? $y : [continue]}}]
  set per_row [expr {int(ceil(double($count) / [llength $band_rows]))}]
  set places {}
  foreach y $band_rows {
    for {set slot 0} {$slot < $per_row && [llength $places] < $count} {incr slot} {
      if {$toward_west} {
        set x [claim $y [expr {$edge - (2 * $slot + 1) * $width}] $width 0]
      } else {
        set x [claim $y [expr {$edge + 2 * $slot * $width}] $width 0]
      }
      if {$x eq ""} {
        utl::error FLW 904 "the mouth of pair $pair has no room"
      }
      lappend places [list $x $y]
    }
  }
  return $places
}

proc add_mouth {kind pair net sinks master place} {
  global block mouth_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "mouth_${kind}_${pair}_$mouth_count"]
  set new_net [odb::dbNet_create $block "mouth_${kind}_${pair}_net_$mouth_count"]
  fix_cell $buffer {*}$place
  [pin_of_master $buffer A] connect $net
  [pin_of_master $buffer X] connect $new_net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $new_net
  }
  incr mouth_count
}

# Nets to split, by pair and side.
set inbound {}
set outbound {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [is_clock $net] || [is_tie $net]} {
    continue
  }
  set driver [driver_of_net $net]
  set source [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
  set read_label [expr {[dict exists $reads $source] ? [dict get $reads $source] : "shared"}]
  set write_label [expr {[dict exists $writes $source] ? [dict get $writes $source] : "shared"}]
  set by_pair {}
  set leaving {}
  foreach sink [$net getITerms] {
    if {[$sink getIoType] ne "INPUT"} {
      continue
    }
    set pair [sink_pair $sink]
    if {$write_label eq "shared" && $pair ne "other" && $pair ne "shared"} {
      dict lappend by_pair $pair $sink
    }
    set name [[$sink getInst] getName]
    if {$read_label ne "shared" && !([dict exists $reads $name] && [dict get $reads $name] eq $read_label)} {
      lappend leaving $sink
    }
  }
  dict for {pair sinks} $by_pair {
    dict lappend inbound $pair [list $net $sinks]
  }
  if {[llength $leaving] > 0} {
    dict lappend outbound $read_label [list $net $leaving]
  }
}

set mouth_count 0
set in_master sg13g2_buf_2
set out_master sg13g2_buf_4
set in_width [ord::dbu_to_microns [[$db findMaster $in_master] getWidth]]
set out_width [ord::dbu_to_microns [[$db findMaster $out_master] getWidth]]
for {set pair 0} {$pair < 4} {incr pair} {
  set entries [expr {[dict exists $inbound $pair] ? [dict get $inbound $pair] : {}}]
  set exits [expr {[dict exists $outbound $pair] ? [dict get $outbound $pair] : {}}]
  if {$pair < $column_pairs} {
    set in_places [band $pair [llength $entries] $in_width 1 [expr {$column_x - $side}]]
    set out_places [band $pair [llength $exits] $out_width 0 [expr {$column_right + $side}]]
  } else {
    if {[lindex [lindex $stacks $pair] 3] - $bank_height > $column_bottom} {
      utl::error FLW 905 "pair $pair stands beside the column and has no way out east"
    }
    set in_places [band $pair [llength $entries] $in_width 0 [expr {[lindex [lindex $stacks $pair] 2] + $side}]]
    set out_places [band $pair [llength $exits] $out_width 0 $column_x]
  }
  foreach entry $entries place $in_places {
    add_mouth write $pair {*}$entry $in_master $place
  }
  foreach exit $exits place $out_places {
    add_mouth read $pair {*}$exit $out_master $place
  }
  puts "Pair $pair: [llength $entries] nets in at its mouth, [llength $exits] out"
}

# PAIR CHANNELS
# A pair's own read and write logic, its capture flops and mux among them, is
# marked with its pair, and drawn into its channel after global placement.
# Left free, the placer pulls part of it to the far side of a bank, and its
# wires cross the macro. A placement region per channel made the placer
# diverge (GPL-0305).
set marked {0 0 1 0 2 0 3 0}
foreach labels [list $reads $writes] {
  dict for {name label} $labels {
    set inst [$block findInst $name]
    if {$label in {0 1 2 3} && [$inst getPlacementStatus] ni {FIRM LOCKED}
        && [odb::dbIntProperty_find $inst kd_pair] eq "NULL"} {
      odb::dbIntProperty_create $inst kd_pair $label
      dict incr marked $label
    }
  }
}
dict for {pair count} $marked {
  puts "Pair $pair: $count cells of its own"
}

# EGRESS STRIP
# The egress registers, the status queue among them, the index output queue
# that feeds them, and the logic that picks
# the egress word from the pair words, the bypass and the index and status
# words are held in the east strip beside the column. Left free, the placer
# pulls them into the channels between the bypass at the west and the pair
# words at the east, and the channels overflow. The cone of each register
# ends at flops, macros and the mouth buffers.
set core [$block getCoreArea]
set strip [odb::dbRegion_create $block egress_strip]
$strip setRegionType INCLUSIVE
set strip_left [expr {$core_left + ceil(($column_right + $side - $core_left) / 0.48) * 0.48}]
odb::dbBox_create $strip [ord::microns_to_dbu $strip_left] [$core yMin] [$core xMax] [$core yMax]
set egress [odb::dbGroup_create $strip egress]

proc is_sequential {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set cone {}
set queue {}
foreach inst [$block getInsts] {
  if {[string match u_egress.* [$inst getName]] || [string match u_record_index.u_output.* [$inst getName]]} {
    lappend queue $inst
  }
}
foreach bterm [$block getBTerms] {
  if {[string match fmt_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    set driver [driver_of_net [$bterm getNet]]
    if {$driver ne ""} {
      lappend queue [$driver getInst]
    }
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue inst]
  if {[dict exists $cone [$inst getName]]} {
    continue
  }
  dict set cone [$inst getName] 1
  $egress addInst $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [is_clock $net] || [is_tie $net]
        || [[$iterm getMTerm] getName] eq "RESET_B"} {
      continue
    }
    set driver [driver_of_net $net]
    if {$driver eq ""} {
      continue
    }
    set source [$driver getInst]
    if {![[$source getMaster] isBlock] && ![is_sequential $source] && ![string match mouth_* [$source getName]]} {
      lappend queue $source
    }
  }
}
puts "Egress strip: [dict size $cone] cells held beside the column"

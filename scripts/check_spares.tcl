source $::env(DESIGN_DIR)/scan_trace.tcl
set layout [expr {[info exists ::env(SPARES_ODB)] ? $::env(SPARES_ODB) : "6_final.odb"}]
set layout_path [file join $::env(RESULTS_DIR) $layout]
read_db $layout_path

# The cluster names come from the placed layout, where the spares are made,
# so that a cluster lost later is seen. On the placed layout itself a lost
# cluster can't be seen, and is left to the reach check.
set plan_path [expr {[info exists ::env(SPARES_PLAN_ODB)] ? $::env(SPARES_PLAN_ODB) : [file join [file dirname $layout_path] 3_place.odb]}]
set plan_db [odb::dbDatabase_create]
odb::read_db $plan_db $plan_path

if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

set block [ord::get_db_block]
set db [ord::get_db]
set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts [format "pass  %-18s %s" $name $detail]
  } else {
    puts [format "FAIL  %-18s %s" $name $detail]
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc first_of {items count} {
  return [join [lrange $items 0 [expr {$count - 1}]] ", "]
}

# PLAN
# An A/B entry of the mix gives A where the cluster's column and row add up
# to an even number. Each cell name carries its place in the mix. RESET_B is
# tied high and every other input low, except the flop's clock and scan
# pins, and the high tie takes gate inputs up to its fanout.
set cluster_names {}
set placed_at [dict create]
foreach inst [[[$plan_db getChip] getBlock] getInsts] {
  if {[regexp {^spare_c([0-9]+)r([0-9]+)_} [$inst getName] -> column row]} {
    dict set cluster_names "spare_c${column}r${row}" [list $column $row]
    dict set placed_at [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
set cluster_order [lsort -dictionary [dict keys $cluster_names]]

set tie_fanout 8
set planned [dict create]
foreach cluster $cluster_order {
  lassign [dict get $cluster_names $cluster] column row
  set tied_low 0
  set tied_high 0
  set index 0
  foreach entry $::env(KD_SPARE_CELLS) {
    set kinds [split $entry /]
    set kind [lindex $kinds [expr {($column + $row) % [llength $kinds]}]]
    set master [$db findMaster $kind]
    if {$master eq "NULL"} {
      error "spare cell $kind of KD_SPARE_CELLS is not in the library"
    }
    dict set planned "${cluster}_[string map {sg13g2_ {}} $kind]_$index" $kind
    incr index
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set is_flop [expr {[$master findMTerm CLK] ne "NULL"}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$is_flop && $pin eq "RESET_B"} {
        incr tied_high
      } elseif {!$is_flop || $pin ni {CLK SCD SCE}} {
        incr tied_low
      }
    }
  }
  if {$tied_high > 0} {
    set room [expr {min($tie_fanout - $tied_high, $tied_low)}]
    incr tied_high $room
    incr tied_low -$room
  }
  set tie_index 0
  foreach {kind pins} [list sg13g2_tiehi $tied_high sg13g2_tielo $tied_low] {
    for {set first 0} {$first < $pins} {incr first $tie_fanout} {
      dict set planned "${cluster}_tie_$tie_index" $kind
      incr tie_index
    }
  }
}

# CLUSTERS AND MIX
set spares [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c[0-9]+r[0-9]+)_} [$inst getName] -> cluster]} {
    dict set spares [$inst getName] $inst
    dict lappend members $cluster $inst
  }
}
set lost_clusters {}
foreach cluster $cluster_order {
  if {![dict exists $members $cluster]} {
    lappend lost_clusters $cluster
  }
}
set extra_clusters {}
foreach cluster [dict keys $members] {
  if {![dict exists $cluster_names $cluster]} {
    lappend extra_clusters $cluster
  }
}
check spare_clusters [expr {[llength $cluster_order] > 0 && [llength $lost_clusters] == 0 && [llength $extra_clusters] == 0}] \
  [format "%d of %d planned clusters from %s%s%s" [expr {[llength $cluster_order] - [llength $lost_clusters]}] \
     [llength $cluster_order] [file tail $plan_path] \
     [expr {[llength $lost_clusters] ? ", lost [first_of $lost_clusters 4]" : ""}] \
     [expr {[llength $extra_clusters] ? ", unplanned [first_of $extra_clusters 4]" : ""}]]

set missing {}
set resized {}
foreach name [dict keys $planned] {
  if {![dict exists $spares $name]} {
    lappend missing $name
  } elseif {[[[dict get $spares $name] getMaster] getName] ne [dict get $planned $name]} {
    lappend resized "$name on [[[dict get $spares $name] getMaster] getName]"
  }
}
set unexpected {}
foreach name [dict keys $spares] {
  if {![dict exists $planned $name]} {
    lappend unexpected $name
  }
}
check spare_missing [expr {[dict size $planned] > 0 && [llength $missing] == 0}] \
  [expr {[llength $missing] ? "[llength $missing] planned spares missing: [first_of $missing 4]" \
     : "all [dict size $planned] planned spares present, ties included"}]
check spare_masters [expr {[llength $resized] == 0 && [llength $unexpected] == 0}] \
  [expr {[llength $resized] + [llength $unexpected] ? "[llength $resized] on another master, [llength $unexpected] unplanned: [first_of [concat $resized $unexpected] 4]" \
     : "every spare on its planned master, none unplanned"}]

# DONT_TOUCH
# Spare flops are left free, since the tree builder stops on dont_touch.
set touchable {}
foreach inst [dict values $spares] {
  if {[$inst findITerm CLK] eq "NULL" && ![$inst isDoNotTouch]} {
    lappend touchable [$inst getName]
  }
}
check spare_dont_touch [expr {[llength $touchable] == 0}] \
  [expr {[llength $touchable] ? "[llength $touchable] gates, diodes or ties without dont_touch: [first_of $touchable 4]" \
     : "every spare gate, diode and tie is dont_touch"}]

# PLACEMENT
# A cluster is placed as a block of about 20 by 15 um round the middle of its
# square's logic, and the detailed placer spreads it into free sites nearby.
set moved {}
foreach name [dict keys $spares] {
  set inst [dict get $spares $name]
  if {[dict exists $placed_at $name] && [list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $placed_at $name]} {
    lassign [dict get $placed_at $name] x y
    lassign [$inst getLocation] new_x new_y
    lappend moved [list [um [expr {abs($new_x - $x) + abs($new_y - $y)}]] $name]
  }
}
# The repairs after placement legalize round the spares and may shift them
# a few microns, which the plan allows, so the shift is reported only.
set moved [lmap entry [lsort -real -decreasing -index 0 $moved] {format "%s %.2f um" [lindex $entry 1] [lindex $entry 0]}]
puts [format "info  %-18s %s" spare_moved [expr {[llength $moved] ? "[llength $moved] spares moved since [file tail $plan_path], most [first_of $moved 2]" \
  : "every spare where [file tail $plan_path] placed it"}]]

set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $::env(KD_SPARE_PITCH)]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]
set spread_limit $::env(SPARES_SPREAD)
set square_limit $::env(SPARES_SQUARE_MARGIN)

set middles [dict create]
set spread_worst {0 none}
set spread_errors {}
set square_worst {0 none}
set square_errors {}
foreach cluster [dict keys $members] {
  set points [lmap inst [dict get $members $cluster] {centre $inst}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set middles $cluster [list $x $y]
  foreach inst [dict get $members $cluster] {
    lassign [centre $inst] cell_x cell_y
    set distance [um [expr {round(abs($cell_x - $x) + abs($cell_y - $y))}]]
    if {$distance > [lindex $spread_worst 0]} {
      set spread_worst [list $distance [$inst getName]]
    }
    if {$distance > $spread_limit} {
      lappend spread_errors [format "%s %.1f um" [$inst getName] $distance]
    }
  }
  regexp {^spare_c([0-9]+)r([0-9]+)$} $cluster -> column row
  set left [expr {[$core xMin] + $column * $step_x}]
  set bottom [expr {[$core yMin] + $row * $step_y}]
  set outside [um [expr {round(max(0.0, $left - $x, $x - $left - $step_x, $bottom - $y, $y - $bottom - $step_y))}]]
  if {$column >= $columns || $row >= $rows} {
    set outside 1e9
  }
  if {$outside > [lindex $square_worst 0]} {
    set square_worst [list $outside $cluster]
  }
  if {$outside > $square_limit} {
    lappend square_errors [format "%s %.1f um" $cluster $outside]
  }
}
check spare_spread [expr {[dict size $middles] > 0 && [llength $spread_errors] == 0}] \
  [expr {[llength $spread_errors] ? "[llength $spread_errors] cells over $spread_limit um from their cluster's middle: [first_of $spread_errors 4]" \
     : [format "worst %.1f um (%s) from its cluster's middle, at most %s" {*}$spread_worst $spread_limit]}]
check spare_square [expr {[dict size $middles] > 0 && [llength $square_errors] == 0}] \
  [expr {[llength $square_errors] ? "[llength $square_errors] middles over $square_limit um outside their ${columns}x$rows grid square: [first_of $square_errors 4]" \
     : [format "every middle inside its square of the %dx%d grid, worst %.1f um outside (%s), at most %s" $columns $rows {*}$square_worst $square_limit]}]

# FREE AND USED
# A gate is free while every input is on its own cluster's tie net and its
# output drives nothing. A diode is free while unconnected. A flop is free
# while D is on its tie and Q only feeds the chain.
proc own_tie {iterm cluster} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [string match ${cluster}_tie_net_* [$net getName]]}]
}

proc loads_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set loads [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

set free {}
set used {}
set flops {}
foreach name [lsort -dictionary [dict keys $spares]] {
  set inst [dict get $spares $name]
  set master [$inst getMaster]
  regexp {^(spare_c[0-9]+r[0-9]+)_} $name -> cluster
  if {[string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set is_free 1
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        set is_free 0
      }
    }
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    lappend flops $inst
    set q_loads [loads_of [[pin_of $inst Q] getNet]]
    if {![own_tie [pin_of $inst D] $cluster] || [llength $q_loads] != 1} {
      set is_free 0
    }
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT" && ![own_tie $iterm $cluster]} {
        set is_free 0
      } elseif {[$iterm getIoType] eq "OUTPUT" && [llength [loads_of [$iterm getNet]]] > 0} {
        set is_free 0
      }
    }
  }
  if {$is_free} {
    lappend free $name
  } else {
    lappend used $name
  }
}
check spare_use [expr {[llength $free] + [llength $used] > 0}] "[llength $free] free, [llength $used] used"
set free_kinds [dict create]
foreach name $free {
  dict incr free_kinds [string map {sg13g2_ {}} [[[dict get $spares $name] getMaster] getName]]
}
puts "      free [join [lmap kind [lsort [dict keys $free_kinds]] {format "%s %d" $kind [dict get $free_kinds $kind]}] {, }]"
foreach name $used {
  puts "      used $name [[[dict get $spares $name] getMaster] getName]"
}

# SPARE FLOPS
# The chains are traced from each scan input as the floorplan check does,
# through buffers, delay cells and the test_mode gate at the scan output.
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $inst] || [string match sg13g2_dlygate* $master]
        || [string match sg13g2_and2_* $master] && $pin eq "A" && [source_of [[pin_of $inst B] getNet]] ne ""
           && [[source_of [[pin_of $inst B] getNet]] getName] eq "test_mode"} {
      set loads [concat $loads [chain_loads [[output_pin_of $inst] getNet]]]
    } elseif {$pin eq "SCD"} {
      lappend loads $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads $bterm
    }
  }
  return $loads
}

set on_chain [dict create]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set next [chain_loads $net]
    if {[llength $next] != 1 || [string match *dbBTerm* [lindex $next 0]] || [dict exists $on_chain [lindex $next 0]]} {
      break
    }
    dict set on_chain [lindex $next 0] $chain
    set net [[pin_of [lindex $next 0] Q] getNet]
  }
}

set clock_errors {}
set enable_errors {}
set chain_errors {}
set tie_errors {}
foreach inst $flops {
  set name [$inst getName]
  regexp {^(spare_c[0-9]+r[0-9]+)_} $name -> cluster
  if {[clock_of $inst] ne "clk_core"} {
    lappend clock_errors "$name on [expr {[clock_of $inst] eq {} ? {no clock} : [clock_of $inst]}]"
  }
  set enable [[pin_of $inst SCE] getNet]
  set source [expr {$enable eq "NULL" ? "" : [source_of $enable]}]
  if {$source eq "" || ![string match *dbBTerm* $source] || [$source getName] ne "scan_en"} {
    lappend enable_errors $name
  }
  if {[[pin_of $inst SCD] getNet] eq "NULL" || [[pin_of $inst Q] getNet] eq "NULL"} {
    lappend chain_errors "$name open"
  } elseif {![dict exists $on_chain $inst]} {
    lappend chain_errors "$name on no chain"
  }
  if {$name in $free} {
    set reset [[pin_of $inst RESET_B] getNet]
    set driver [expr {$reset eq "NULL" ? "" : [driver_of $reset]}]
    if {![own_tie [pin_of $inst D] $cluster] || $driver eq ""
        || [[[$driver getInst] getMaster] getName] ne "sg13g2_tiehi" || ![string match ${cluster}_tie_* [[$driver getInst] getName]]} {
      lappend tie_errors $name
    }
  }
}
set flop_count [llength $flops]
check flop_clock [expr {$flop_count > 0 && [llength $clock_errors] == 0}] \
  [expr {[llength $clock_errors] ? [first_of $clock_errors 4] : "$flop_count spare flops on clk_core"}]
check flop_scan_enable [expr {$flop_count > 0 && [llength $enable_errors] == 0}] \
  [expr {[llength $enable_errors] ? "SCE not from scan_en: [first_of $enable_errors 4]" : "SCE of every spare flop from scan_en"}]
check flop_chain [expr {$flop_count > 0 && [llength $chain_errors] == 0}] \
  [expr {[llength $chain_errors] ? [first_of $chain_errors 4] : "SCD and Q of every spare flop on a chain, [dict size $on_chain] flops traced"}]
check flop_ties [expr {[llength $tie_errors] == 0}] \
  [expr {[llength $tie_errors] ? "D or RESET_B off the cluster's tie: [first_of $tie_errors 4]" : "D and RESET_B of every free spare flop on the cluster's ties, RESET_B high"}]

# REACH
# Manhattan distance from the centre of every logic cell to the nearest
# cluster middle, since a fix is wired along the tracks.
set reach_limit $::env(SPARES_REACH)
set distances {}
set worst {0 none}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"
      || [string match sg13g2_tie* [$master getName]] || [dict exists $spares [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set nearest ""
  foreach middle [dict values $middles] {
    set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    break
  }
  set nearest [um [expr {round($nearest)}]]
  lappend distances $nearest
  if {$nearest > [lindex $worst 0]} {
    set worst [list $nearest [$inst getName]]
  }
}
set distances [lsort -real $distances]
if {[llength $distances] > 0} {
  set percentile [lindex $distances [expr {int(ceil(0.99 * [llength $distances])) - 1}]]
  check logic_reach [expr {[lindex $worst 0] <= $reach_limit}] \
    [format "%d logic cells, 99%% within %.1f um of a cluster, worst %.1f um (%s), at most %s" \
       [llength $distances] $percentile {*}$worst $reach_limit]
} else {
  check logic_reach 0 "no logic cells or no clusters"
}

# SUMMARY
set kinds [dict create]
foreach inst [dict values $spares] {
  set master [$inst getMaster]
  if {[string match sg13g2_tie* [$master getName]]} {
    set kind ties
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    set kind diodes
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    set kind flops
  } else {
    set kind gates
  }
  dict incr kinds $kind
  if {[$inst getName] in $used} {
    dict incr kinds "$kind used"
  }
}
foreach kind {gates flops diodes ties} {
  foreach key [list $kind "$kind used"] {
    if {![dict exists $kinds $key]} {
      dict set kinds $key 0
    }
  }
}
puts [format "check_spares on %s: %d clusters, %d gates (%d used), %d flops (%d used), %d diodes (%d used), %d ties, %d failed" \
  $layout [dict size $members] [dict get $kinds gates] [dict get $kinds "gates used"] [dict get $kinds flops] \
  [dict get $kinds "flops used"] [dict get $kinds diodes] [dict get $kinds "diodes used"] [dict get $kinds ties] $failures]
if {$failures > 0} {
  exit 1
}

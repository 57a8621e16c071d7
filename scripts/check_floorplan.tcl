source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DESIGN_DIR)/scan_trace.tcl
set layout [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "3_place.odb"}]
load_design $layout [file rootname $layout].sdc

# The placed layout forecasts the growth from the tree and repair cells. Every
# later layout is measured as it is, and what sign-off checks on the final
# layout is left to it there.
set placed [string match 3_* $layout]

# A test case damages the layout in memory before the checks.
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

set block [ord::get_db_block]
set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts [format "pass  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc left_to_signoff {name} {
  puts [format "skip  %-22s left to sign-off on the final layout" $name]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc rect_box {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc box {object} {
  return [rect_box [$object getBBox]]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# FLOW SETTINGS
check routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
check corners [expr {$::env(CORNERS) eq "slow fast"}] $::env(CORNERS)
check timing_driven [expr {$::env(GPL_TIMING_DRIVEN) == 0}] "GPL_TIMING_DRIVEN $::env(GPL_TIMING_DRIVEN)"
check scan_chain_count [expr {$::env(SCAN_CHAINS) == 8}] "$::env(SCAN_CHAINS) chains"
set tracks_ok 1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  if {[um $x_step] != 0.48 || [um $y_step] != 0.42} {
    set tracks_ok 0
  }
}
check tracks $tracks_ok "0.48 um across and 0.42 um up on Metal1 to Metal5"

# OUTLINE AND UTILIZATION
lassign [rect_box [$block getDieArea]] die_left die_bottom die_right die_top
lassign [rect_box [$block getCoreArea]] core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set aspect [expr {$die_width / $die_height}]
check die_aspect [near $aspect $::env(KD_ASPECT) 0.01] [format "%.1f x %.1f um, %.3f : 1" $die_width $die_height $aspect]
set margins [list [expr {$core_left - $die_left}] [expr {$core_bottom - $die_bottom}] [expr {$die_right - $core_right}] [expr {$die_top - $core_top}]]
set margins_ok 1
foreach margin $margins {
  if {$margin < $::env(KD_MARGIN) || $margin > $::env(KD_MARGIN) + 3.78} {
    set margins_ok 0
  }
}
check core_margin $margins_ok "[lmap margin $margins {format %.2f $margin}] um for the ring"

# Fill and decap cells (LEF class CORE SPACER) don't count. The kit needs no taps.
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set cell_area 0.0
set macro_area 0.0
set spacers 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict lappend macros [$master getName] $inst
  } elseif {[$master isFiller]} {
    incr spacers
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set measured [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100.0 * $::env(KD_UTILIZATION)}]
if {$placed} {
  set forecast [expr {100.0 * ($::env(KD_CELL_GROWTH) * $cell_area + $macro_area) / $core_area}]
  check utilization [near $forecast $target 2.0] \
    [format "%.1f%% placed, %.1f%% with %.1f times the cells, target %.0f%%" $measured $forecast $::env(KD_CELL_GROWTH) $target]
} else {
  check utilization [near $measured $target 2.0] \
    [format "%.1f%% measured on %s without %d fill and decap cells, no growth forecast, target %.0f%%" \
       $measured $layout $spacers $target]
}

# MACROS
proc sorted {macros master} {
  if {![dict exists $macros $master]} {
    return {}
  }
  set names [lsort -dictionary [lmap inst [dict get $macros $master] {$inst getName}]]
  return [lmap name $names {[ord::get_db_block] findInst $name}]
}
set head [sorted $macros RM_IHPSG13_2P_512x32_c2_bm_bist]
set histories [sorted $macros RM_IHPSG13_2P_256x32_c2_bm_bist]
set banks [sorted $macros RM_IHPSG13_1P_256x64_c2_bm_bist]
set indexes [sorted $macros RM_IHPSG13_1P_256x48_c2_bm_bist]
check macro_count [expr {[llength $head] == 1 && [llength $histories] == 2 && [llength $banks] == 8 && [llength $indexes] == 2}] \
  "[llength $head] head, [llength $histories] history, [llength $banks] bank, [llength $indexes] index"

set all_macros [concat $head $histories $banks $indexes]
if {$placed} {
  set legal 1
  set grid [[ord::get_db_tech] getManufacturingGrid]
  foreach inst $all_macros {
    lassign [box $inst] left bottom right top
    set status [$inst getPlacementStatus]
    set origin [$inst getLocation]
    if {$status ni {FIRM LOCKED COVER} || $left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top
        || [lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
      set legal 0
      puts "      [$inst getName] $status at $left $bottom"
    }
  }
  foreach first $all_macros {
    foreach second $all_macros {
      if {$first eq $second} {
        continue
      }
      lassign [box $first] l1 b1 r1 t1
      lassign [box $second] l2 b2 r2 t2
      if {$l1 < $r2 - 0.001 && $l2 < $r1 - 0.001 && $b1 < $t2 - 0.001 && $b2 < $t1 - 0.001} {
        set legal 0
        puts "      [$first getName] overlaps [$second getName]"
      }
    }
  }
  check macro_legal $legal "fixed, inside the core, on the grid, no overlap"
} else {
  left_to_signoff macro_legal
}

# SRAM wells reach the macro edges, so two macros closer than the kit's
# NBL.d distance of PWell between nBuLay and NWell (2.2 um, the larger of
# NBL.d and NW.b1) break it. Abutting macros count as 0 um apart.
set well_distance 2.2
set closest ""
set too_close {}
foreach first $all_macros {
  foreach second $all_macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    lassign [box $first] l1 b1 r1 t1
    lassign [box $second] l2 b2 r2 t2
    set dx [expr {max(0.0, max($l1, $l2) - min($r1, $r2))}]
    set dy [expr {max(0.0, max($b1, $b2) - min($t1, $t2))}]
    set distance [expr {hypot($dx, $dy)}]
    if {$closest eq "" || $distance < [lindex $closest 0]} {
      set closest [list $distance [$first getName] [$second getName]]
    }
    if {$distance < $well_distance - 0.001} {
      lappend too_close [format "%s and %s %.2f um" [$first getName] [$second getName] $distance]
    }
  }
}
check macro_spacing [expr {[llength $too_close] == 0 && $closest ne ""}] \
  [expr {[llength $too_close] ? [join [lrange $too_close 0 3] "; "] : [format "closest %.2f um (%s and %s), at least %.1f" {*}$closest $well_distance]}]

# R0 faces south and MX north, since the SRAM pins lie on the bottom edge.
set orientations [lmap inst [concat $head $histories $indexes $banks] {$inst getOrient}]
set planned {R0 R0 MX MX MX R0 MX R0 MX R0 MX R0 MX}
check macro_orientation [expr {$orientations eq $planned}] \
  "head, history 0 and 1, index 0 and 1, banks 0 to 7: $orientations"

if {[llength $head] == 1 && [llength $histories] == 2 && [llength $banks] == 8 && [llength $indexes] == 2} {
  lassign [box $head] head_left head_bottom head_right head_top
  lassign [box [lindex $histories 0]] h0_left h0_bottom h0_right h0_top
  lassign [box [lindex $histories 1]] h1_left h1_bottom h1_right h1_top
  set channel [expr {$h0_bottom - $h1_top}]
  check match_channel [expr {[near $head_top $core_top 3.78] && [near $h0_top $core_top 3.78]
                             && [near $h1_left $h0_left 0.5] && [near $channel $::env(KD_MATCH_CHANNEL) 1.0]}] \
    [format "head and history 0 on the north edge, history 1 %.1f um below history 0" $channel]

  set south 1
  foreach inst $indexes {
    if {![near [lindex [box $inst] 1] $core_bottom 0.5]} {
      set south 0
    }
  }
  check index_south $south "index memories on the south edge"

  set pairs_ok 1
  set column_left [lindex [box [lindex $banks 0]] 0]
  set column_right [lindex [box [lindex $banks 0]] 2]
  set widths {}
  set pair_boxes {}
  set previous_bottom ""
  for {set pair 0} {$pair < 4} {incr pair} {
    set upper [box [lindex $banks [expr {2 * $pair}]]]
    set lower [box [lindex $banks [expr {2 * $pair + 1}]]]
    set gap [expr {[lindex $upper 1] - [lindex $lower 3]}]
    lappend widths [format %.2f $gap]
    lappend pair_boxes [list [lindex $lower 0] [lindex $lower 1] [lindex $upper 2] [lindex $upper 3]]
    if {![near $gap $::env(KD_BANK_CHANNEL) 0.05] || ![near [lindex $upper 0] [lindex $lower 0] 0.01]} {
      set pairs_ok 0
    }
    if {[near [lindex $upper 0] $column_left 0.01]} {
      if {$previous_bottom ne "" && ($previous_bottom - [lindex $upper 3] < $::env(KD_MACRO_GAP) - 0.01
                                    || $previous_bottom - [lindex $upper 3] > $::env(KD_MACRO_GAP) + 0.43)} {
        set pairs_ok 0
      }
      set previous_bottom [lindex $lower 1]
    } elseif {[lindex $upper 2] > $column_left - $::env(KD_PAIR_PASSAGE) + 0.5} {
      set pairs_ok 0
    }
  }
  check bank_pairs $pairs_ok "face to face, back to back $::env(KD_MACRO_GAP) um apart in the column or $::env(KD_PAIR_PASSAGE) um off it, channels $widths um"

  # KEEP-OUTS
  set strips 0
  foreach pair_box $pair_boxes {
    lassign $pair_box pair_left pair_bottom pair_right pair_top
    foreach blockage [$block getBlockages] {
      lassign [box $blockage] left bottom right top
      if {[$blockage getMaxDensity] == 0 && $bottom <= $pair_bottom + 0.01 && $top >= $pair_top - 0.01
          && ([near $right $pair_left 0.01] || [near $left $pair_right 0.01])
          && [near [expr {$right - $left}] $::env(KD_BANK_SIDE) 0.5]} {
        incr strips
      }
    }
  }
  check bank_keepout [expr {$strips == 8}] "$strips of 8 blocked strips of $::env(KD_BANK_SIDE) um beside the bank pairs"
}

# Each constant macro pin has a tie of its own, no further from it than the
# width of a pair channel. Legalization lines the ties up along the edge, and
# near the channel mouths up to 51 um from their pin.
set shared_ties {}
foreach inst $all_macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
      continue
    }
    lassign [box $iterm] pin_left pin_bottom
    lassign [box [$driver getInst]] tie_left tie_bottom
    if {[llength [$net getITerms]] != 2 || abs($tie_left - $pin_left) + abs($tie_bottom - $pin_bottom) > $::env(KD_BANK_CHANNEL)} {
      lappend shared_ties "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check macro_ties [expr {[llength $shared_ties] == 0}] \
  [expr {[llength $shared_ties] ? "[llength $shared_ties] pins without a tie of their own: [join [lrange $shared_ties 0 3] {, }]" : "a tie of its own within $::env(KD_BANK_CHANNEL) um at every constant macro pin"}]

set inside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  lassign [box $inst] left bottom right top
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] != 0} {
      continue
    }
    lassign [box $blockage] bl bb br bt
    if {$left < $br - 0.001 && $bl < $right - 0.001 && $bottom < $bt - 0.001 && $bb < $top - 0.001} {
      incr inside
    }
  }
}
check keepout_empty [expr {$inside == 0}] "$inside cells inside blocked areas"
if {$placed} {
  set error [catch {check_placement -verbose} message]
  check placement_legal [expr {!$error}] [expr {$error ? $message : "check_placement is clean"}]
} else {
  left_to_signoff placement_legal
}

# PINS BY SIDE
proc side_of {bterm} {
  upvar die_left die_left die_right die_right die_bottom die_bottom die_top die_top
  lassign [box $bterm] left bottom right top
  if {[near $left $die_left 0.01]} { return west }
  if {[near $right $die_right 0.01]} { return east }
  if {[near $bottom $die_bottom 0.01]} { return south }
  if {[near $top $die_top 0.01]} { return north }
  return inside
}

if {[llength $banks] == 8 && [llength $indexes] == 2 && [llength $head] == 1} {
  # The south pins share one free stretch of the south edge, between macros
  # that come within 60 um of it, with the clocks in its middle.
  set south_macros {}
  foreach inst $all_macros {
    lassign [box $inst] left bottom right top
    if {$bottom < $core_bottom + 60.0} {
      lappend south_macros [list $left $right]
    }
  }
  set south_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(clk_|rst_|test_mode|scan_)} $name] && [$bterm getFirstPinPlacementStatus] ne "NONE"} {
      lassign [box $bterm] left bottom right top
      lappend south_pins [expr {($left + $right) / 2.0}]
    }
  }
  set gap_left $core_left
  set gap_right $core_right
  if {[llength $south_pins] > 0} {
    set probe [lindex $south_pins 0]
    foreach span $south_macros {
      lassign $span left right
      if {$right <= $probe} {
        set gap_left [expr {max($gap_left, $right)}]
      } elseif {$left >= $probe} {
        set gap_right [expr {min($gap_right, $left)}]
      }
    }
  }
  set gap_middle [expr {($gap_left + $gap_right) / 2.0}]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend misplaced "$name unplaced"
      continue
    }
    set side [side_of $bterm]
    lassign [box $bterm] left bottom right top
    set x [expr {($left + $right) / 2.0}]
    set y [expr {($bottom + $top) / 2.0}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
      lappend misplaced "$name on $layer"
    }
    if {[string match host_* $name]} {
      set ok [expr {$side eq "west" && $y > [lindex [box [lindex $indexes 0]] 3] && $y < $head_bottom}]
    } elseif {[string match fmt_* $name]} {
      set ok [expr {$side eq "east" && $y >= $die_height / 2.0}]
    } elseif {[string match servo_* $name]} {
      set ok [expr {$side eq "north" && $x >= $column_right}]
    } elseif {$name in {clk_core clk_servo}} {
      set ok [expr {$side eq "south" && abs($x - $gap_middle) <= 20.0 && abs($gap_middle - $die_width / 2.0) < 0.25 * $die_width}]
    } else {
      set ok [expr {$side eq "south" && $x > $gap_left && $x < $gap_right}]
    }
    if {!$ok} {
      lappend misplaced "$name on the $side edge at [format %.1f,%.1f $x $y]"
    }
  }
  check pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 7] "; "] : "host west, fmt east north half, servo north, clock and scan south"}]
}

# POWER GRID
set top_metal2 0
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        incr top_metal2
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pins $layer 1
      }
    }
  }
}
if {$placed} {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$wire getTechLayer] getName]
        }
        if {$layer eq "TopMetal2"} {
          incr top_metal2
        }
      }
    }
  }
  check top_metal2_empty [expr {$top_metal2 == 0}] "$top_metal2 shapes on TopMetal2"
} else {
  left_to_signoff top_metal2_empty
}
check supply_pins [expr {[dict keys $supply_pins] eq "TopMetal1"}] "supply pins on [dict keys $supply_pins]"

if {$placed} {
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
          incr floating
        }
      }
    }
  }
  check supply_connected [expr {$floating == 0}] "$floating supply pins off their net"
  foreach net {VDD VSS} {
    set error [catch {check_power_grid -net $net} message]
    check grid_$net [expr {!$error}] [expr {$error ? $message : "every supply pin reaches the grid"}]
  }
} else {
  left_to_signoff supply_connected
  left_to_signoff grid_VDD
  left_to_signoff grid_VSS
}

# SCAN CHAINS
# Each chain is traced from its scan input through the scan data pins,
# buffers included, to its scan output. Hold repair puts delay gates on the
# scan paths after placement, so they are followed like buffers, and so is
# the AND gate with test_mode ahead of each scan output. The test_mode net
# may reach that gate through a tree of buffers: the last repair on the
# routed database buffers it, since it leaves test_mode free.
proc is_test_gate {inst} {
  if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[pin_of $inst B] getNet]
  for {set step 0} {$step < 8} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "test_mode"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return 0
    }
    set net [[pin_of $driver A] getNet]
  }
  return 0
}

proc follow {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]
        || [[$iterm getMTerm] getName] eq "A" && [is_test_gate $inst]} {
      set loads [concat $loads [follow [[output_pin_of $inst] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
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

set scan_flops {}
foreach inst [$block getInsts] {
  if {[pin_of $inst SCD] ne ""} {
    dict set scan_flops $inst 0
  }
}
set chain_lengths {}
set chain_errors {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set clock [expr {$chain < $::env(SCAN_CHAINS) - 1 ? "clk_core" : "clk_servo"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next [follow $net]
    if {[llength $next] != 1} {
      lappend chain_errors "chain $chain breaks after $length flops"
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        lappend chain_errors "chain $chain ends on [$next getName]"
      }
      break
    }
    if {[dict get $scan_flops $next]} {
      lappend chain_errors "chain $chain meets [$next getName] twice"
      break
    }
    dict set scan_flops $next 1
    if {[clock_of $next] ne $clock} {
      lappend chain_errors "chain $chain holds [$next getName] of [clock_of $next]"
    }
    incr length
    set last $next
    set net [[pin_of $next Q] getNet]
  }
  if {$last ne "" && [at_boundary $last]} {
    lappend chain_errors "chain $chain ends on [$last getName], which takes data from a port or another clock"
  }
  lappend chain_lengths $length
}
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missing > 0} {
  lappend chain_errors "$missing scan flops on no chain"
}
set core_lengths [lrange $chain_lengths 0 end-1]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend chain_errors "clk_core chains are not balanced"
}
set plain 0
foreach inst [$block getInsts] {
  if {[pin_of $inst CLK] ne "" && [pin_of $inst SCD] eq "" && ![string match *lgcp* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  lappend chain_errors "$plain flops without scan"
}
check scan_chains [expr {[llength $chain_errors] == 0}] \
  [expr {[llength $chain_errors] ? [join [lrange $chain_errors 0 5] "; "] : "lengths $chain_lengths"}]

puts "check_floorplan on $layout: $failures failed"
if {$failures > 0} {
  exit 1
}

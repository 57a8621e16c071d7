source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base $::env(A1_BASE)
set report_file $::env(A1_REPORT)

# BASE DATABASE
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DESIGN_DIR)/estimates.tcl
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(FASTROUTE_TCL)
source $::env(DESIGN_DIR)/eco_lib.tcl
set ::clock_tree_built 1
read_sdc $::env(A1_SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]

# SNAPSHOT
# Every cell with fill, and every net's wire, to prove the change metal only.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        dict set layers [$via getName] 1
      } else {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  return [dict keys $layers]
}

# REGISTER OUTPUTS
# Synthesis maps a register that resets to 1 onto a reset-to-0 flop between
# two inverters, and its flop then holds the inverted value.
proc register_output {name} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "${name}\$_" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "A1: [llength $found] flops named $name"
  }
  set flop [lindex $found 0]
  set inverted [regexp {\$_[A-Z]+_[PN][PN]1} [$flop getName]]
  return [list [[$flop findITerm Q] getNet] $inverted $flop]
}

# THE FIX
# From the specification's speed step section: a STEP_DWELL below 16 acts
# as 16 for the dwell counter. The reload logic of the base computes one
# less than its dwell input, so it is fed max(STEP_DWELL, 16) in place of
# STEP_DWELL. That value differs only in bits 0 to 4, as 16 below the floor
# and STEP_DWELL above it, and the register's read-back keeps the value
# written. The gates are mostly of the kinds that every spare cluster holds
# twice, the OR of the upper bits takes four levels with an AND2 of an even
# square, and the spare buffer drives the floor's enable to the three
# clusters of the outputs.
set gates {}
set sources {}
for {set bit 0} {$bit < 16} {incr bit} {
  lassign [register_output "step_dwell\\\[$bit\\\]"] net inverted flop
  if {$inverted} {
    lappend gates [list dwell_true_$bit sg13g2_inv_1 [list $net]]
    dict set sources $bit "gate:dwell_true_$bit"
  } else {
    dict set sources $bit $net
  }
  dict set flops $bit $flop
}
foreach {name low high} {pair_4 4 5 pair_6 6 7 pair_8 8 9 pair_10 10 11 pair_12 12 13 pair_14 14 15} {
  lappend gates [list $name sg13g2_nor2_1 [list [dict get $sources $low] [dict get $sources $high]]]
}
lappend gates [list any_4 sg13g2_nand2_1 {gate:pair_4 gate:pair_6}]
lappend gates [list any_8 sg13g2_nand2_1 {gate:pair_8 gate:pair_10}]
lappend gates [list none_12 sg13g2_and2_1 {gate:pair_12 gate:pair_14}]
lappend gates [list none_4_11 sg13g2_nor2_1 {gate:any_4 gate:any_8}]
lappend gates [list at_least_16 sg13g2_nand2_1 {gate:none_4_11 gate:none_12}]
lappend gates [list at_least_16_drive sg13g2_buf_2 {gate:at_least_16}]
for {set bit 0} {$bit < 4} {incr bit} {
  lappend gates [list kept_$bit sg13g2_nand2_1 [list [dict get $sources $bit] gate:at_least_16_drive]]
  lappend gates [list dwell_floor_$bit sg13g2_inv_1 [list gate:kept_$bit]]
}
lappend gates [list clear_4 sg13g2_inv_1 [list [dict get $sources 4]]]
lappend gates [list dwell_floor_4 sg13g2_nand2_1 {gate:clear_4 gate:at_least_16_drive}]

# LOADS OF THE RELOAD
# A load of a STEP_DWELL bit moves to the floored bit when everything that
# it reaches through logic is a dwell counter flop. A load that reaches
# those flops and others as well would need a copy of its logic, and stops
# the script.
proc cone_flops {iterm} {
  set flops {}
  set seen {}
  set queue [list [$iterm getInst]]
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
      dict set flops [$inst getName] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$output getNet] getBTerms]] > 0} {
        dict set flops port 1
      }
      foreach next [[$output getNet] getITerms] {
        if {[$next getIoType] eq "INPUT"} {
          lappend queue [$next getInst]
        }
      }
    }
  }
  return [dict keys $flops]
}

proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend loads {*}[leaf_loads [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# 0 for a load that reaches no dwell counter flop, 1 for one that reaches
# only those, 2 for both.
proc reach_kind {iterm} {
  set reached [cone_flops $iterm]
  set counters [lsearch -all -inline $reached {u_buffer_manager.dwell_count*}]
  if {[llength $counters] == 0} {
    return 0
  }
  return [expr {[llength $counters] == [llength $reached] ? 1 : 2}]
}

# A load that reaches both, such as an inverter shared by the reload and
# the read-back, gets a copy in a spare of its own kind, which takes the
# floored bit and drives the loads on the counter side.
set moves {}
for {set bit 0} {$bit < 5} {incr bit} {
  set kept 0
  foreach iterm [leaf_loads [dict get $sources $bit]] {
    set kind [reach_kind $iterm]
    if {$kind == 0} {
      incr kept
      continue
    }
    if {$kind == 1} {
      lappend moves [list $iterm dwell_floor_$bit]
      continue
    }
    set shared [$iterm getInst]

    # An inverter of a low bit needs no copy: the patch's NAND of that bit
    # and the floor enable already gives the inverted floored bit.
    if {$bit < 4 && [string match sg13g2_inv_* [[$shared getMaster] getName]]} {
      foreach load [[[$shared findITerm Y] getNet] getITerms] {
        if {[$load getIoType] eq "INPUT" && [reach_kind $load] == 1} {
          lappend moves [list $load kept_$bit]
        } elseif {[$load getIoType] eq "INPUT" && [reach_kind $load] == 2} {
          error "A1: [[$load getInst] getName] behind [$shared getName] reaches the dwell counter and other flops"
        }
      }
      incr kept
      puts "STEP_DWELL\[$bit\]: [$shared getName] (an inverter) is shared, and its reload loads take the inverted floored bit"
      continue
    }
    set inputs {}
    foreach pin [$shared getITerms] {
      if {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
        lappend inputs [list [[$pin getMTerm] getName] [expr {$pin eq $iterm ? "gate:dwell_floor_$bit" : [$pin getNet]}]]
      }
    }
    set copy copy_[string trim [$shared getName] _]
    lappend gates [list $copy [[$shared getMaster] getName] [lmap input [lsort -index 0 $inputs] {lindex $input 1}]]
    foreach output [$shared getITerms] {
      if {[$output getIoType] ne "OUTPUT"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        set load_kind [reach_kind $load]
        if {$load_kind == 1} {
          lappend moves [list $load $copy]
        } elseif {$load_kind == 2} {
          error "A1: [[$load getInst] getName] behind [$shared getName] reaches the dwell counter and other flops"
        }
      }
    }
    incr kept
    puts "STEP_DWELL\[$bit\]: [$shared getName] ([[$shared getMaster] getName]) is shared and gets a copy"
  }
  puts "STEP_DWELL\[$bit\]: [llength [lsearch -all -index 1 $moves dwell_floor_$bit]] loads to the floored bit, $kept kept"
}
if {[llength $moves] == 0} {
  error "A1: no load of STEP_DWELL reaches the dwell counter"
}

# SPARES
# The patch is cut into groups that each fit one cluster, and each group
# takes the free cluster nearest the middle of the reload's loads, outputs
# first. A signal then crosses between clusters at most three times on its
# way from a register to the reload. Spares picked gate by gate spread the
# patch over five clusters and crossed between them up to eight times, and
# the weak gates on those wires missed setup by 4.7 and 5.3 ns at the slow
# corner.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "A1: net [$net getName] has no driving cell"
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc middle {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      return 0
    }
    if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && ![string match spare_*_tie_net_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

set free {}
foreach inst [$block getInsts] {
  if {[string match spare_c*r* [$inst getName]] && ![string match *_tie_* [$inst getName]] && [is_free $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

set home [middle [lmap move $moves {pin_point [lindex $move 0]}]]
set groups {
  {kept_0 dwell_floor_0 kept_1 dwell_floor_1}
  {kept_2 dwell_floor_2 kept_3 dwell_floor_3}
  {clear_4 dwell_floor_4}
  {pair_4 pair_6 any_4}
  {pair_8 pair_10 any_8 dwell_true_8}
  {pair_12 pair_14 none_12}
  {none_4_11 at_least_16 at_least_16_drive}
}
set grouped [concat {*}$groups]
foreach gate $gates {
  if {[lindex $gate 0] ni $grouped} {
    lappend groups [list [lindex $gate 0]]
  }
}
set kind_of [dict create]
foreach gate $gates {
  dict set kind_of [lindex $gate 0] [lindex $gate 1]
}

proc cluster_of {inst} {
  regexp {^(spare_c[0-9]+r[0-9]+)_} [$inst getName] -> cluster
  return $cluster
}

set chosen {}
foreach group $groups {
  # The floor enable's group goes between the groups that feed it and those
  # that it drives.
  lassign $home x y
  if {"at_least_16" in $group} {
    lassign [middle [lmap inst [dict values $chosen] {$inst getLocation}]] x y
  }
  set needed [dict create]
  foreach name $group {
    if {[dict exists $kind_of $name]} {
      dict lappend needed [dict get $kind_of $name] $name
    }
  }
  set clusters [dict create]
  dict for {kind insts} $free {
    foreach inst $insts {
      dict lappend clusters [cluster_of $inst] $inst
    }
  }
  set best ""
  dict for {cluster insts} $clusters {
    set room 1
    dict for {kind names} $needed {
      if {[llength [lsearch -all -inline -exact [lmap inst $insts {[$inst getMaster] getName}] $kind]] < [llength $names]} {
        set room 0
      }
    }
    if {!$room} {
      continue
    }
    lassign [[lindex $insts 0] getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cluster $insts]
    }
  }
  if {$best eq ""} {
    error "A1: no free cluster holds the spares of $group"
  }
  dict for {kind names} $needed {
    foreach name $names {
      set inst ""
      foreach candidate [lindex $best 2] {
        if {[[$candidate getMaster] getName] eq $kind && [lsearch -exact [dict values $chosen] $candidate] < 0} {
          set inst $candidate
          break
        }
      }
      dict set chosen $name $inst
      dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
    }
  }
}

# REWIRING
# Only connections change: a spare input leaves its tie for a signal, its
# output gets a new net, and the reload's loads move to the floored bits.

global_route -start_incremental
set touched {}
set nets {}
foreach gate $gates {
  set name [lindex $gate 0]
  set net [odb::dbNet_create $block "a1_$name"]
  dict set nets $name $net
  lappend touched $net
}
foreach gate $gates {
  lassign $gate name kind inputs
  set inst [dict get $chosen $name]
  $inst setDoNotTouch 0
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [list [[$iterm getMTerm] getName] $iterm]
    }
  }
  foreach pin [lsort -index 0 $pins] input $inputs {
    set iterm [lindex $pin 1]
    set signal [expr {[string match gate:* $input] ? [dict get $nets [string range $input 5 end]] : $input}]
    lappend touched [$iterm getNet] $signal
    $iterm disconnect
    $iterm connect $signal
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      $iterm connect [dict get $nets $name]
    }
  }
  $inst setDoNotTouch 1
}
foreach move $moves {
  lassign $move iterm name
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $name]
}
set touched [lsort -unique $touched]
set changed_nets [llength $touched]

# ROUTING
# The touched nets are routed again as a repair routes them (eco_route in
# flow/eco_lib.tcl), and the router may move other nets' wires to make room.
# Three attempts to route them with every other net held as it was (as
# special nets with a copy of their wires) ended with 21 to 49 shorts and
# spacing violations at spare and load pins that the held wires cover
# (run record "Spare cells and Revision A1").
set layers_before {}
foreach net $touched {
  dict set layers_before [$net getName] [wire_layers $net]
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/a1_congestion.rpt
eco_route a1_route

# ANTENNAS
# A net over the antenna ratio gets the nearest free spare diode at its
# gates, and is routed again, three times at most.
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/a1_antennas_$round.log]
  if {$violations == 0} {
    break
  }
  set mended {}
  global_route -start_incremental
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [check_antennas -net [$net getName]] == 0} {
      continue
    }
    set gates_on_net {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend gates_on_net [pin_point $iterm]
      }
    }
    lassign [middle $gates_on_net] x y
    set best ""
    foreach inst [dict get $free sg13g2_antennanp] {
      lassign [$inst getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
    set diode [lindex $best 1]
    dict set free sg13g2_antennanp [lsearch -all -inline -not -exact [dict get $free sg13g2_antennanp] $diode]
    $diode setDoNotTouch 0
    [$diode findITerm A] connect $net
    $diode setDoNotTouch 1
    lappend mended [$net getName] [$diode getName]
    lappend touched $net
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  puts "Antennas: spare diodes on [expr {[llength $mended] / 2}] nets: $mended"
  eco_route a1_antenna_$round
}
set touched [lsort -unique $touched]
if {![design_is_routed]} {
  error "A1: the design has unrouted nets"
}


# METAL ONLY
# No cell may be added, removed, moved, resized or turned, fill included.
set failures {}
if {[check_antennas] > 0} {
  lappend failures "antenna violations left after three rounds of spare diodes"
}
set cells_after 0
foreach inst [$block getInsts] {
  incr cells_after
  set name [$inst getName]
  set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $cells_before $name]} {
    lappend failures "cell $name added"
  } elseif {[dict get $cells_before $name] ne $entry} {
    lappend failures "cell $name changed: [dict get $cells_before $name] to $entry"
  }
}
if {$cells_after != [dict size $cells_before]} {
  lappend failures "[expr {[dict size $cells_before] - $cells_after}] cells removed"
}

set layers {}
foreach net $touched {
  foreach layer [concat [expr {[dict exists $layers_before [$net getName]] ? [dict get $layers_before [$net getName]] : {}}] [wire_layers $net]] {
    dict incr layers $layer
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# TIMING OF THE FIX
# On the routed result's own extraction, at each corner of the session,
# through the floored bits.
set root [eco_extract $::env(RESULTS_DIR)/5_route.odb]
estimate_parasitics -placement
eco_read_extraction $root
set timing_lines {}
set floored [get_nets a1_dwell_floor_*]
foreach corner {slow typ fast} {
  if {[sta::find_scene $corner] eq "NULL"} {
    continue
  }
  foreach {side name} {max setup min hold} {
    set paths [find_timing_paths -through $floored -path_delay $side -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend failures "no $name path through the floored bits at $corner"
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * 1e9}]
    lappend timing_lines [format "%-5s %-5s %7.3f ns  %s to %s" $corner $name $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      lappend failures "$name slack $slack ns at $corner through the floored bits"
    }
  }
}
lappend timing_lines [eco_slack_line "whole"]

# REPORT
set report [open $report_file w]
puts $report "Revision A1: the dwell floor in metal, against $base/6_final.odb"
puts $report ""
puts $report "Spare gates used: [llength $gates]"
foreach gate $gates {
  lassign $gate name kind inputs
  set inst [dict get $chosen $name]
  lassign [$inst getLocation] x y
  puts $report [format "  %-16s %-16s %-28s at %8.2f %8.2f  inputs %s" $name $kind [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [lmap input $inputs {expr {[string match gate:* $input] ? [string range $input 5 end] : [$input getName]}}]]
}
puts $report ""
puts $report "Loads moved to the floored bits: [llength $moves]"
foreach move $moves {
  lassign $move iterm name
  puts $report "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to $name"
}
puts $report ""
puts $report "Nets with changed pins: $changed_nets, routed again with the other nets free to move"
puts $report "Layers and vias of the routed nets, before and after: [lsort [dict keys $layers]]"
puts $report "Cells: [dict size $cells_before] before, $cells_after after"
puts $report ""
puts $report "Worst slack in ns through the floored bits, on the extraction:"
puts $report [join $timing_lines \n]
puts $report ""
if {[llength $failures] > 0} {
  puts $report "FAIL"
  foreach failure $failures {
    puts $report "  $failure"
  }
} else {
  puts $report "PASS"
}
close $report
puts [exec cat $report_file]
if {[llength $failures] > 0} {
  error "A1: [join [lrange $failures 0 4] {; }]"
}

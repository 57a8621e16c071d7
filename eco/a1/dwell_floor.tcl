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

# A signature of each signal net's wire (its length and number of
# entries), to count the other nets whose wires the router moved.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire length] [$wire count]]
}
set wires_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set wires_before [$net getName] [wire_signature $net]
  }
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
# as 16 for the dwell counter. The base reloads the counter with
# STEP_DWELL - 1 (0 for a STEP_DWELL of 0), so below 16 its reload is
# already 0 in bits 4 to 15, and the floor's reload of 15 differs from it
# only in bits 0 to 3, which must read 1. The patch therefore sits at the
# D inputs of dwell_count[0..3], in parallel with the base's logic:
#
#   D'[i] = D[i] | (step_change & STEP_DWELL < 16)       i = 0 .. 3
#
# and the register's read-back keeps the value written. An earlier form of
# the patch fed max(STEP_DWELL, 16) into the base's reload subtractor and
# put the spare gates in series with its borrow chain; it missed setup by
# 0.76 ns at best (run record "Spare cells and Revision A1").
#
# The gates lie in three clusters: the compare of the upper bits in two,
# next to the STEP_DWELL registers, which stand in two rows about 300 um
# apart (bits 6, 7, 9 and 10 east, 4, 5 and 12 to 15 west, 8 and 11
# between), and the patch in the one next to the counter's low bits. Each
# net between clusters is driven by a spare buffer, so that no net of the
# patch is slower than the flow's slew target of 0.8 ns, to which
# Revision B's repair works: that repair stops on a net that it would
# buffer when the loads are spares (dont_touch). Besides the plain gates,
# the patch uses an AOI21 with A1 and A2 joined as a NOR2, and a MUX2 with
# A1 and S joined as an OR2 (S ? A1 : A0 = A0 | S when A1 = S).

# A register bit in the polarity asked for, straight from the register's
# output. Synthesis holds some registers inverted; the script stops if a bit
# is not available in the polarity that the gates below take.
proc register_bit {bit value} {
  lassign [register_output "step_dwell\\\[$bit\\\]"] net inverted flop
  if {$inverted == $value} {
    error "A1: STEP_DWELL\[$bit\] is held [expr {$inverted ? "inverted" : "true"}] by its register, and the patch takes it [expr {$value ? "true" : "inverted"}]"
  }
  return $net
}

set gates {}
# East: bits 6, 7, 9 and 10, and 8 and 11, all 0 (8 is held inverted).
lappend gates [list zero_6_7 sg13g2_nor2_1 [list [register_bit 6 1] [register_bit 7 1]]]
lappend gates [list zero_9_10 sg13g2_nor2_1 [list [register_bit 9 1] [register_bit 10 1]]]
lappend gates [list some_6_10 sg13g2_nand2_1 {gate:zero_6_7 gate:zero_9_10}]
lappend gates [list bit_11_n sg13g2_inv_1 [list [register_bit 11 1]]]
lappend gates [list some_8_11 sg13g2_nand2_1 [list [register_bit 8 0] gate:bit_11_n]]
lappend gates [list zero_6_11 sg13g2_a21oi_1 {gate:some_8_11 gate:some_8_11 gate:some_6_10}]
lappend gates [list zero_6_11_drive sg13g2_buf_2 {gate:zero_6_11}]
# West: bits 4, 5 and 12 to 15 all 0, and with the east, STEP_DWELL < 16.
lappend gates [list zero_4_5 sg13g2_nor2_1 [list [register_bit 4 1] [register_bit 5 1]]]
lappend gates [list zero_12_13 sg13g2_nor2_1 [list [register_bit 12 1] [register_bit 13 1]]]
lappend gates [list some_4_13 sg13g2_nand2_1 {gate:zero_4_5 gate:zero_12_13}]
lappend gates [list zero_14_15 sg13g2_a21oi_1 [list [register_bit 14 1] [register_bit 14 1] [register_bit 15 1]]]
lappend gates [list zero_4_13 sg13g2_inv_1 {gate:some_4_13}]
lappend gates [list zero_west sg13g2_and2_1 {gate:zero_4_13 gate:zero_14_15}]
lappend gates [list at_least_16 sg13g2_nand2_1 {gate:zero_west gate:zero_6_11_drive}]
lappend gates [list below_16 sg13g2_inv_1 {gate:at_least_16}]
lappend gates [list below_16_drive sg13g2_buf_2 {gate:below_16}]

# step_change is the counter's reload select. The netlist keeps no name
# for it: the script finds the inverted select that each low bit's D logic
# takes on its decrement side, and walks back from it to a true copy.
proc register_inst {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "${name}\$_" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "A1: [llength $found] flops named $name"
  }
  return [lindex $found 0]
}

set counter_d {}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [register_inst "u_buffer_manager.dwell_count\\\[$bit\\\]"]
  # The counter resets to 0, so its flops hold the true value.
  if {![regexp {\$_DFF_PN0_$} [$flop getName]]} {
    error "A1: [$flop getName] is not a plain reset-to-0 flop"
  }
  dict set counter_d $bit [$flop findITerm D]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Each low bit's D comes from an o21ai whose B1 side is the decrement,
# enabled by the inverted select. The nets into that side's gate that all
# four bits share are the inverted select.
set shared ""
dict for {bit d} $counter_d {
  set head [[driver_iterm [$d getNet]] getInst]
  if {![string match sg13g2_o21ai_* [[$head getMaster] getName]]} {
    error "A1: dwell_count\[$bit\]/D is driven by [[$head getMaster] getName], not the o21ai of the base's reload"
  }
  set side [[driver_iterm [[$head findITerm B1] getNet]] getInst]
  set nets [lsort [lmap net [input_nets $side] {$net getName}]]
  set shared [expr {$bit == 0 ? $nets : [lmap net $shared {expr {$net in $nets ? $net : [continue]}}]}]
}
if {[llength $shared] != 1} {
  error "A1: the low bits' decrement sides share [llength $shared] nets ($shared), not one select"
}

# Walking back through buffers and inverters, the first net at an even
# number of inversions above the inverted select is step_change; the
# strongest of those (the one nearest the select, a buffer's output) drives
# the patch.
set net [$block findNet [lindex $shared 0]]
set parity 1
set step_change ""
while {1} {
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    break
  }
  set master [[[$driver getInst] getMaster] getName]
  if {$parity == 0 && $step_change eq ""} {
    set step_change $net
  }
  if {[string match sg13g2_inv_* $master]} {
    set parity [expr {1 - $parity}]
  } elseif {![string match sg13g2_buf_* $master]} {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
if {$step_change eq ""} {
  error "A1: no true-polarity copy of the counter's reload select above [lindex $shared 0]"
}
puts "A1: step_change is [$step_change getName], above the inverted select [lindex $shared 0]"

# The patch, in the cluster next to the counter's low bits.
set d_net {}
dict for {bit d} $counter_d {
  dict set d_net $bit [$d getNet]
}
lappend gates [list reload_floor_n sg13g2_nand2_1 [list $step_change gate:below_16_drive]]
lappend gates [list reload_floor sg13g2_inv_1 {gate:reload_floor_n}]
lappend gates [list dwell_floor_0 sg13g2_or2_1 [list [dict get $d_net 0] gate:reload_floor]]
lappend gates [list dwell_floor_1 sg13g2_mux2_1 [list [dict get $d_net 1] gate:reload_floor gate:reload_floor]]
lappend gates [list kept_2_n sg13g2_nor2_1 [list [dict get $d_net 2] gate:reload_floor]]
lappend gates [list dwell_floor_2 sg13g2_inv_1 {gate:kept_2_n}]
lappend gates [list base_d_n_3 sg13g2_nor2_1 [list [dict get $d_net 3] [dict get $d_net 3]]]
lappend gates [list dwell_floor_3 sg13g2_nand2_1 {gate:base_d_n_3 gate:reload_floor_n}]

# The counter flops' D inputs move to the patched bits.
set moves {}
dict for {bit d} $counter_d {
  lappend moves [list $d dwell_floor_$bit]
}

# SPARES
# The patch is cut into three groups that each fit one cluster, and each
# group takes the free cluster with room for its kinds nearest the middle
# of the pins that it goes next to: the counter's low bit flops for the
# patch, the STEP_DWELL registers for the compare. step_change then
# reaches the counter through one cluster, and the STEP_DWELL outputs gain
# branches of at most about 230 um. (Attempt 6 put every group next to the
# counter: the branches grew to 500 um, and two nets of the patch had
# slews of 1.0 and 1.2 ns. Before that, spares picked gate by gate spread
# the patch over five clusters and crossed between them up to eight times,
# and missed setup by 4.7 and 5.3 ns at the slow corner.)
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

proc register_points {bits} {
  lmap bit $bits {
    set box [[lindex [register_output "step_dwell\\\[$bit\\\]"] 2] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# Each group with the points that it goes next to.
set groups [list \
  [list [lmap move $moves {pin_point [lindex $move 0]}] \
    {reload_floor_n reload_floor dwell_floor_0 dwell_floor_1 kept_2_n dwell_floor_2 base_d_n_3 dwell_floor_3}] \
  [list [register_points {6 7 8 9 10 11}] \
    {zero_6_7 zero_9_10 some_6_10 bit_11_n some_8_11 zero_6_11 zero_6_11_drive}] \
  [list [register_points {4 5 12 13 14 15}] \
    {zero_4_5 zero_12_13 some_4_13 zero_14_15 zero_4_13 zero_west at_least_16 below_16 below_16_drive}]]
set grouped [concat {*}[lmap group $groups {lindex $group 1}]]
foreach gate $gates {
  if {[lindex $gate 0] ni $grouped} {
    error "A1: gate [lindex $gate 0] is in no group"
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
foreach entry $groups {
  lassign $entry points group
  lassign [middle $points] x y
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
# output gets a new net, and the counter's low bit D inputs move to the
# patched bits.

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

# RESETS THROUGH D ALONE
# From the specification's resets section: the egress port controls and the
# status register of the servo interface take no asynchronous reset. Each
# flop's RESET_B leaves its unit's reset for the nearest tie-high output of
# the logic, as synthesis ties a flop without reset. Spare clusters keep
# their own ties.
set reset_flops [list fmt_tvalid fmt_link_up]
for {set bit 0} {$bit < 4} {incr bit} {
  lappend reset_flops "u_servo_if.g_status_sync\\\[$bit\\\].u_status_sync.async_in"
}
set tie_highs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi" && ![string match spare_* [$inst getName]]} {
    lappend tie_highs $inst
  }
}
set reset_moves {}
foreach name $reset_flops {
  set flop [register_inst $name]
  if {![regexp {\$_DFF_PN0_$} [$flop getName]]} {
    error "A1: [$flop getName] is not a reset-to-0 flop"
  }
  set reset_pin [$flop findITerm RESET_B]
  set reset_net [$reset_pin getNet]
  lassign [pin_point $reset_pin] x y
  set best ""
  foreach tie $tie_highs {
    lassign [pin_point [$tie findITerm L_HI]] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $tie]
    }
  }
  set tie [lindex $best 1]
  set tie_net [[$tie findITerm L_HI] getNet]
  lappend touched $reset_net $tie_net
  $reset_pin disconnect
  $reset_pin connect $tie_net
  lappend reset_moves [list [$flop getName] [$reset_net getName] [$tie getName] [ord::dbu_to_microns [lindex $best 0]]]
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
foreach move $reset_moves {
  set net [[[$block findInst [lindex $move 0]] findITerm RESET_B] getNet]
  set driver [driver_iterm $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tiehi"} {
    lappend failures "[lindex $move 0]/RESET_B is not on a tie-high output"
  }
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

# Other nets whose wires the router moved to make room, and their layers.
set touched_names [lmap net $touched {$net getName}]
set moved_nets {}
set moved_layers {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || $name in $touched_names || ![dict exists $wires_before $name]} {
    continue
  }
  if {[dict get $wires_before $name] ne [wire_signature $net]} {
    lappend moved_nets $name
    foreach layer [wire_layers $net] {
      dict incr moved_layers $layer
    }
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
    set slack [get_property $path slack]
    lappend timing_lines [format "%-5s %-5s %7.3f ns  %s to %s" $corner $name $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      lappend failures "$name slack $slack ns at $corner through the floored bits"
    }
  }
}
lappend timing_lines [eco_slack_line "whole"]

# SLEW OF THE CHANGED NETS
# Every net whose pins changed stays within the flow's slew target of
# 0.8 ns at the slow corner (flow/estimates.tcl), since Revision B's repair
# would otherwise buffer it, and stops where the loads are spares.
set slew_lines {}
set slew_limit 0.8
foreach net $touched {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] < 2} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  lappend slew_lines [list [$net getName] $worst]
  if {$worst > $slew_limit} {
    lappend failures "slew [format %.3f $worst] ns on [$net getName] over the flow's target of $slew_limit ns"
  }
}
set slew_lines [lsort -real -decreasing -index 1 $slew_lines]

# REPORT
set report [open $report_file w]
puts $report "Revision A1: the dwell floor and the resets through D in metal, against $base/6_final.odb"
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
puts $report "Pins moved to the patched bits: [llength $moves]"
foreach move $moves {
  lassign $move iterm name
  puts $report "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to $name"
}
puts $report ""
puts $report "Flops whose RESET_B moved from the unit's reset to a tie-high output: [llength $reset_moves]"
foreach move $reset_moves {
  puts $report [format "  %-58s from %-20s to %s, %.1f um away" {*}$move]
}
puts $report ""
puts $report "Nets with changed pins: $changed_nets, routed again with the other nets free to move"
puts $report "Layers and vias of the routed nets, before and after: [lsort [dict keys $layers]]"
puts $report "Other nets whose wires the router moved: [llength $moved_nets], on [lsort [dict keys $moved_layers]]"
foreach name [lrange $moved_nets 0 19] {
  puts $report "  $name"
}
if {[llength $moved_nets] > 20} {
  puts $report "  and [expr {[llength $moved_nets] - 20}] more"
}
puts $report "Cells: [dict size $cells_before] before, $cells_after after"
puts $report ""
puts $report "Slowest slews of the changed nets, slow corner, on the extraction:"
foreach line [lrange $slew_lines 0 7] {
  puts $report [format "  %-36s %6.3f ns" {*}$line]
}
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

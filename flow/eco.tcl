# LAST REPAIR ON THE ROUTED DATABASE
# The routed and filled database, timed on its own extraction at the slow,
# typical and fast corners, gets three repairs that no earlier step makes:
#  - register clock pins over 120 ps of slew at the typical corner get a
#    clock buffer beside them, fed from their net (sign-off holds register
#    clock pins to 150 ps there);
#  - slew and capacitance are mended with test_mode free, since the flow's
#    constraints hold it at 0 and leave the nets behind it constant to
#    every earlier repair, while shift mode makes them live;
#  - setup by sizing only, then hold, each with a margin.
# Only new and resized cells are placed, and only nets whose pins changed
# are routed again. The routed result is then extracted again, and while it
# misses setup, hold, slew or capacitance the repair runs once more on that
# extraction, twice at most.
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) "slow typ fast"
load_design 5_4_route_pre_eco.odb 5_4_route_pre_eco.sdc
source $::env(DESIGN_DIR)/estimates.tcl
source $::env(DESIGN_DIR)/eco_lib.tcl
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
source $::env(KD_SDC_FILE)
set block [ord::get_db_block]

set report_lines {}
proc note {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}

proc electrical {label} {
  lassign [eco_electrical] slew capacitance
  note [format "%-8s  slew violations %d, capacitance violations %d (test_mode free, Liberty's limits)" $label $slew $capacitance]
  return [expr {$slew + $capacitance}]
}

# Slew and capacitance with test_mode free, setup by sizing only, which
# keeps every net as routed, and hold by delay cells at the loads. The nets
# of new cells get placement estimates, every other net keeps its
# extraction, and a second pass of the slew repair mends what the first
# sized for no wire.
proc repair {root label} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  estimate_parasitics -placement
  eco_read_extraction $root
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  buffer_macro_outputs
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::env(REPORTS_DIR)/5_4_eco_${label}_electrical.rpt
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
  note [eco_slack_line $label]
}

# New and resized cells are placed with every other cell locked, and the
# nets whose pins changed are routed again, with antenna repair.
proc place_and_route {snapshot label} {
  set block [ord::get_db_block]
  set before [lindex $snapshot 0]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 4]
    }
  }
  check_placement
  global_connect
  set touched [eco_changed_nets $snapshot]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "$label: cells added or resized $changed, nets routed again [llength $touched]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_${label}_congestion.rpt
  set start [clock seconds]
  eco_route 5_4_eco
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    eco_route 5_4_eco
  }
  note [format "$label: detailed routing %.1f minutes on %d threads" [expr {([clock seconds] - $start) / 60.0}] [ord::thread_count]]
  if {![design_is_routed]} {
    error "Last repair: the design has unrouted nets"
  }
}

set root [eco_extract $::env(RESULTS_DIR)/5_4_route_pre_eco.odb]
eco_read_extraction $root
note [eco_slack_line routed]
electrical routed
set snapshot [eco_snapshot]
remove_fillers
global_route -start_incremental

# TRUNK RULE
# The detailed router left trunk nets with the rule of twice the width and
# spacing open at clock pins and short of Metal4 and Metal5 minimum area (21
# open nets in sign-off's routing check on the twentieth run), so the trunk
# is routed again here at default width. Each net is disconnected and
# connected again at one pin, so that the global router gives it guides.
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  $net setNonDefaultRule NULL
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  incr trunk_nets
}
note "trunk nets routed again at default width: $trunk_nets"

# CLOCK PINS
# Every register clock pin, that is every input on a clock net but those of
# buffers, inverters, diodes, clock gates and macros, with its worst slew at
# the typical corner.
proc typ_slew {pin} {
  tee -quiet -variable text [list report_slews -scenes typ $pin]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} [lrange [split [string trim $text]] 1 end]]
  if {[llength $values] == 0} {
    error "Last repair: no slew for [get_full_name $pin]: $text"
  }
  return [tcl::mathfunc::max {*}$values]
}

set clock_limit 0.120
set slow_pins {}
set sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^sg13g2_(buf|inv|antenna|dlygate|slgcp|lgcp)} [$master getName]]} {
      continue
    }
    incr sinks
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
      error "Last repair: clock pin [$inst getName]/[[$iterm getMTerm] getName] not found in timing"
    }
    set slew [typ_slew $pin]
    if {$slew > $clock_limit} {
      set box [$iterm getBBox]
      dict lappend slow_pins [$net getName] [list $iterm [get_full_name $pin] $slew [$box xCenter] [$box yCenter]]
    }
  }
}
note "Register clock pins: $sinks, [llength [concat {*}[dict values $slow_pins]]] over [expr {$clock_limit * 1000}] ps at the typical corner"

# Pins of one net within 100 um of the first are fed by one new buffer at
# their centre.
set radius [expr {100 * [$block getDbUnitsPerMicron]}]
set added 0
dict for {name pins} $slow_pins {
  while {[llength $pins] > 0} {
    lassign [lindex $pins 0] - - - x0 y0
    set group {}
    set rest {}
    foreach entry $pins {
      lassign $entry iterm pin slew x y
      if {abs($x - $x0) + abs($y - $y0) <= $radius} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set pins $rest
    set xs [lmap entry $group {lindex $entry 3}]
    set ys [lmap entry $group {lindex $entry 4}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set loads [lmap entry $group {get_pins [lindex $entry 1]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkfix_$added -net_name clkfixnet_$added
    set new_net [[lindex $group 0 0] getNet]
    $new_net setSigType CLOCK
    set driver ""
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    note [format "  %s: %s drives %d pins of %s, worst %.0f ps: %s" $driver [$new_net getName] [llength $group] $name \
      [expr {[tcl::mathfunc::max {*}[lmap entry $group {lindex $entry 2}]] * 1000}] [join [lmap entry $group {lindex $entry 1}] " "]]
    incr added
  }
}

# SRAM CLOCK LEAD
# On the routed extraction an SRAM can lead or trail its partner flops by
# more than the tree stage's estimate allowed. Each SRAM head whose lead
# falls outside 0.05 to 0.45 ns at some corner (in the repairs after the
# first routing, only a head that fails the clock report's rule) tries both
# its buffers at other sizes, or a delay cell for the second, and keeps the
# change with the least miss. A pin that leaves a net and joins it again
# loses its place in the net's extraction, so the sizes are timed on the
# head's own net as it is. The trunk net one level up is timed without the
# new wire to the head, which makes its leads look larger by the wire's
# delay; the extraction after routing then gives the true lead and the
# repairs size again on it.

# The summed distance of an SRAM head's lead windows outside 0.05 to 0.45 ns,
# narrowed by a margin, and the windows at the three corners. An SRAM clock
# earlier than 0.55 ns before the latest flop counts as a miss too, since
# the skew limit of 0.6 ns takes the SRAM pins in.
proc miss_of {clock_pins partners margin} {
  set miss 0.0
  set windows {}
  foreach corner {slow typ fast} {
    lassign [lead_window $clock_pins $partners $corner] low high
    set miss [expr {$miss + max(0.0, 0.05 + $margin - $low) + max(0.0, $high - 0.45 + $margin)}]
    foreach pin $clock_pins {
      set miss [expr {$miss + max(0.0, [dict get $::latest_flop $corner] - 0.55 - [arrival $pin $corner])}]
    }
    lappend windows [format "%.3f to %.3f" $low $high]
  }
  return [list $miss [join $windows ", "]]
}

proc latest_flops {} {
  sta::worst_slack_cmd max
  set ::latest_flop {}
  foreach corner {slow typ fast} {
    set latest 0.0
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
      if {[string match *lgcp* [get_name [[$pin instance] cell]]]} {
        continue
      }
      set at [arrival $pin $corner]
      if {$at ne "" && $at > $latest} {
        set latest $at
      }
    }
    dict set ::latest_flop $corner $latest
  }
}

set ::sram_first_cells {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_16}
set ::sram_second_cells {sg13g2_buf_8 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# Whether a head meets the clock report's rule: 0 to 0.5 ns of lead at every
# corner, and no more than 0.6 ns before the latest flop.
proc head_passes {clock_pins partners} {
  foreach corner {slow typ fast} {
    lassign [lead_window $clock_pins $partners $corner] low high
    set earliest [tcl::mathfunc::min {*}[lmap pin $clock_pins {arrival $pin $corner}]]
    if {$low < 0.0 || $high > 0.5 || $earliest < [dict get $::latest_flop $corner] - 0.6} {
      return 0
    }
  }
  return 1
}

proc sram_leads {label allow_up} {
  global block
  latest_flops
  set missed 0
  foreach second [$block getInsts] {
    if {![string match clksram_*_pins [$second getName]]} {
      continue
    }
    set first [$block findInst [string range [$second getName] 0 end-5]]
    set input [$first findITerm A]
    set clock_pins {}
    set partners {}
    foreach sink [[[driver_of_inst $second] getNet] getITerms] {
      if {[$sink getIoType] eq "INPUT"} {
        lappend clock_pins [sta_pin $sink]
        lappend partners {*}[sram_partners [$sink getInst] [[$sink getMTerm] getName]]
      }
    }
    set partners [lsort -unique $partners]
    sta::worst_slack_cmd max
    lassign [miss_of $clock_pins $partners 0.0] miss windows
    if {$miss <= 0.0 || !$allow_up && [head_passes $clock_pins $partners]} {
      continue
    }
    incr missed
    set home [$input getNet]
    set best [list $miss [[$first getMaster] getName] [[$second getMaster] getName] $home $windows]

    # Sizes on the head's own net first, which keeps its extraction. Only
    # where they cannot bring the lead inside, and only in the first pass,
    # the head moves to the trunk net one level up.
    set nets [list $home]
    set up [pin_named [[driver_of $home] getInst] A]
    if {$allow_up && $up ne "" && [llength [[$up getNet] getITerms]] <= 8} {
      lappend nets [$up getNet]
    }
    foreach net $nets {
      if {$net ne $home} {
        if {[lindex $best 0] <= 0.0} {
          break
        }
        $input disconnect
        $input connect $net
      }
      foreach first_master $::sram_first_cells {
        foreach second_master $::sram_second_cells {
          $first swapMaster [[ord::get_db] findMaster $first_master]
          $second swapMaster [[ord::get_db] findMaster $second_master]
          sta::worst_slack_cmd max
          set margin [expr {$net eq $home ? 0.0 : 0.03}]
          lassign [miss_of $clock_pins $partners $margin] candidate candidate_windows
          if {$candidate < [lindex $best 0] - 1e-6} {
            set best [list $candidate $first_master $second_master $net $candidate_windows]
          }
        }
      }
    }
    lassign $best miss first_master second_master net windows
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
    $first swapMaster [[ord::get_db] findMaster $first_master]
    $second swapMaster [[ord::get_db] findMaster $second_master]
    note [format "  %s: %s and %s on %s, lead %s ns (slow, typ, fast)%s" [$first getName] $first_master $second_master [$net getName] \
      $windows [expr {$net eq $home ? "" : ", timed without the new wire"}]]
  }
  note "$label: $missed SRAM heads changed"
  return $missed
}

# Counts the SRAM heads whose lead falls outside 0 to 0.5 ns at some corner,
# or whose clock comes more than 0.6 ns before the latest flop's.
proc sram_lead_misses {} {
  global block
  latest_flops
  set misses 0
  foreach second [$block getInsts] {
    if {![string match clksram_*_pins [$second getName]]} {
      continue
    }
    set clock_pins {}
    set partners {}
    foreach sink [[[driver_of_inst $second] getNet] getITerms] {
      if {[$sink getIoType] eq "INPUT"} {
        lappend clock_pins [sta_pin $sink]
        lappend partners {*}[sram_partners [$sink getInst] [[$sink getMTerm] getName]]
      }
    }
    if {![head_passes $clock_pins [lsort -unique $partners]]} {
      incr misses
    }
  }
  return $misses
}

source $::env(DESIGN_DIR)/clock_lib.tcl
if {$::env(KD_CLOCK_TREE) eq "designed"} {
  sram_leads "SRAM heads" 1
  estimate_parasitics -placement
  eco_read_extraction $root
}

repair $root repaired
place_and_route $snapshot first

# EXTRACTED CHECK
for {set round 1} {$round <= 3} {incr round} {
  set odb $::env(RESULTS_DIR)/5_4_eco_$round.odb
  write_db $odb
  set root [eco_extract $odb]
  estimate_parasitics -placement
  eco_read_extraction $root
  note [eco_slack_line "round $round"]
  set misses [electrical "round $round"]
  if {$::env(KD_CLOCK_TREE) eq "designed"} {
    set sram_misses [sram_lead_misses]
    note "round $round: $sram_misses SRAM heads outside 0 to 0.5 ns"
    incr misses $sram_misses
  }
  if {$misses == 0 && [eco_worst max] >= 0.05 && [eco_worst min] >= 0.02} {
    break
  }
  if {$round == 3} {
    note "Last repair: misses left after two repairs on the extraction"
    break
  }
  set snapshot [eco_snapshot]
  global_route -start_incremental
  if {$::env(KD_CLOCK_TREE) eq "designed"} {
    sram_leads "repair$round SRAM heads" 0
    estimate_parasitics -placement
    eco_read_extraction $root
  }
  repair $root repair$round
  place_and_route $snapshot repair$round
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
puts $report "Last repair on the routed database (flow/eco.tcl). Slack in ns; 'routed' and"
puts $report "each 'round' on the extraction of the routed database, the repairs with"
puts $report "placement estimates on their new nets."
puts $report ""
puts $report [join $report_lines \n]
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

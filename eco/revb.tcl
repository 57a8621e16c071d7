source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base $::env(REVB_BASE)
set report_file $::env(REVB_REPORT)
set limit 1500

# BASE DATABASE
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DESIGN_DIR)/estimates.tcl
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(FASTROUTE_TCL)
source $::env(DESIGN_DIR)/eco_lib.tcl

# The base's extraction, with its capacitance times 1.12 at the slow corner
# and 0.88 at the fast one as sign-off takes it. Port budgets count from the
# registers' mean clock arrival, so the constraints come after it.
proc read_scaled {spef} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    exec python3 $::env(DESIGN_DIR)/../scripts/scale_spef.py $spef $scaled $factor
    read_spef -corner $corner $scaled
  }
}
file copy -force $base/6_final.spef $::env(RESULTS_DIR)/revb_start.spef
read_scaled $::env(RESULTS_DIR)/revb_start.spef
set ::clock_tree_built 1
read_sdc $::env(REVB_SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set timing_before [eco_slack_line base]
puts $timing_before

# SNAPSHOT
# Every cell of the base but fill, with its master and place, and the clock
# cells and macros that must come through unchanged.
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc is_clock_cell {inst} {
  if {[string match clkload* [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set before {}
set frozen {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[[$inst getMaster] isBlock] || [is_clock_cell $inst]} {
    lappend frozen [$inst getName]
  }
}
puts "Base: [dict size $before] cells, [llength $frozen] clock cells and macros"

# INCREMENTAL START
remove_fillers
global_route -start_incremental

# EGRESS PINS SOUTH
# Every fmt_ pin moves down the east edge by one distance, the least whole
# number of Metal3 tracks that puts the topmost 10 um below mid-height, so
# order and spacing stay those of the base.
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set layer [[ord::get_db_tech] findLayer Metal3]
set pitch [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 2]
set egress [lsort [lmap bterm [$block getBTerms] {expr {[string match fmt_* [$bterm getName]] ? $bterm : [continue]}}]]
set top 0
foreach bterm $egress {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top [expr {max($top, [$box yMax])}]
    }
  }
}
set shift [expr {int(ceil(double($top - ($middle - 10 * $dbu)) / $pitch)) * $pitch}]
foreach bterm $egress {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbBox_create $bpin $layer $x1 [expr {$y1 - $shift}] $x2 [expr {$y2 - $shift}]
  }
  $bpin setPlacementStatus PLACED
}
puts [format "Egress pins: %d moved %.2f um south" [llength $egress] [expr {double($shift) / $dbu}]]

# PORT CELLS
# The buffer or hold cell on each egress port follows its pin.
set moved_ports {}
foreach bterm $egress {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y - $shift}]
    $inst setPlacementStatus PLACED
    lappend moved_ports [$inst getName]
  }
}
puts "Port cells: [llength $moved_ports] moved with their pins"

# PARASITICS FOR THE REPAIR
# Nets of moved cells get placement estimates, and every other net keeps the
# base's extracted values. The base SPEF is read again without the moved nets,
# since a net that it names would keep its old wire.
proc touched_nets {names} {
  set nets {}
  foreach name $names {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

set touched [touched_nets $moved_ports]
set spef_in [open $base/6_final.spef]
set spef_out [open $::env(RESULTS_DIR)/revb_base.spef w]
set names {}
set skip 0
while {[gets $spef_in line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    set key [lindex $line 1]
    set name [string map {\\ {}} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
    set skip [dict exists $touched $name]
  } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
    dict set names $key $name
  }
  if {!$skip} {
    puts $spef_out $line
  }
  if {$skip && [string match {\*END*} $line]} {
    set skip 0
  }
}
close $spef_in
close $spef_out
estimate_parasitics -placement
read_scaled $::env(RESULTS_DIR)/revb_base.spef
puts [eco_slack_line moved]


set macro_buffers 0

# REPAIR
# Clock cells and their nets are held, and no buffer is taken out, so that
# the base's cells all survive. A held macro would stop buffering ahead of
# its pins, and the resizer neither sizes nor moves one anyway.
set clock_cells [lmap name $frozen {expr {[[[$block findInst $name] getMaster] isBlock] ? [continue] : $name}}]
# Clock gates are left free of dont_touch: a held gate stops the resizer
# from buffering the data net that feeds its enable (RSZ-3006 on
# mouth_write_1_net_249 in the ECO of the eighteenth run). Their clock nets
# are held, so no repair drives or sizes them, and the cell count below
# fails if one changed.
proc hold_clock {} {
  global block clock_cells
  set_dont_touch [lmap name $clock_cells {expr {[string match *lgcp* [[[$block findInst $name] getMaster] getName]] ? [continue] : [get_cells $name]}}]
  foreach inst $clock_cells {
    foreach iterm [[$block findInst $inst] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
}
hold_clock
repair_design
buffer_macro_outputs
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -skip_buffer_removal
set timing_repaired [eco_slack_line repair]
puts $timing_repaired

# CHANGES SO FAR
# A cell is added when its name is new, resized when its master changed and
# moved when only its place or orientation did. Each counts once.
proc changes {} {
  global before
  set found [dict create added {} resized {} moved {} removed {}]
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $before $name]} {
      dict lappend found added $name
      continue
    }
    lassign [dict get $before $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      dict lappend found resized $name
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict lappend found moved $name
    }
  }
  dict for {name entry} $before {
    if {![dict exists $seen $name]} {
      dict lappend found removed $name
    }
  }
  return $found
}

# INCREMENTAL PLACEMENT
# The base's unchanged cells are locked, so only new, resized and moved cells
# are legalized. They get back their own status afterwards.
set changed [changes]
set free [concat [dict get $changed added] [dict get $changed resized] $moved_ports]
foreach name $free {
  dict set loose $name 1
}
dict for {name entry} $before {
  if {![dict exists $loose $name]} {
    [$block findInst $name] setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name entry} $before {
  [$block findInst $name] setPlacementStatus [lindex $entry 4]
}
check_placement -verbose
puts [eco_slack_line placed]

# INCREMENTAL ROUTING
# Every net on a changed cell or a moved pin loses its wires and is routed
# again.
set changed [changes]
set rerouted [touched_nets [concat [dict get $changed added] [dict get $changed resized] [dict get $changed moved]]]
foreach bterm $egress {
  dict set rerouted [[$bterm getNet] getName] [$bterm getNet]
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets rerouted: [dict size $rerouted]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/revb_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb

# ANTENNAS AND DETAILED ROUTING
# Diodes go in with the base's cells locked, and the router runs again while
# check_antennas finds violations, three times at most.
proc lock_base {status} {
  global before block
  dict for {name entry} $before {
    [$block findInst $name] setPlacementStatus [expr {$status eq "" ? [lindex $entry 4] : $status}]
  }
}

proc route_and_mend_antennas {} {
  set start [clock seconds]
  eco_route revb_route
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    lock_base LOCKED
    repair_antennas
    lock_base ""
    eco_route revb_route
  }
  puts [format "Detailed routing: %.1f minutes on %d threads" [expr {([clock seconds] - $start) / 60.0}] [ord::thread_count]]
}

# The clock nets were held only for the repair. Rerouted, they may need
# diodes as well.
unset_dont_touch [get_nets -hierarchical *]
lock_base LOCKED
repair_antennas -iterations 5
lock_base ""
route_and_mend_antennas

# EXTRACTED CHECK
# The router also moves wires of nets that the ECO did not touch: on the
# seventeenth run, three of index 0's data outputs came out over their pin's
# capacitance limit so. The routed result is extracted in a process of its
# own (eco_extract in flow/eco_lib.tcl), and where slew or capacitance is
# over, a macro output is within 10% of its capacitance limit, setup is
# within 0.05 ns or hold within 0.02 ns, the repair runs again on the
# extraction, with the clock held, twice at most. Only its new cells are
# placed and their nets routed.
proc electrical {label} {
  lassign [eco_electrical] slew capacitance
  return [format "%-8s  slew violations %d, capacitance violations %d (test_mode free, Liberty's limits)" $label $slew $capacitance]
}

set check_lines {}
for {set round 1} {$round <= 3} {incr round} {
  set odb $::env(RESULTS_DIR)/revb_routed_$round.odb
  write_db $odb
  set root [eco_extract $odb]
  estimate_parasitics -placement
  eco_read_extraction $root
  set near [llength [macro_outputs_near_limit]]
  lappend check_lines [eco_slack_line "round $round"] "[electrical "round $round"], macro outputs within 10% of their limit $near"
  puts [join [lrange $check_lines end-1 end] \n]
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/revb_routed_${round}_electrical.rpt
  if {[tcl::mathfunc::max {*}[eco_electrical]] == 0 && $near == 0 && [eco_worst max] >= 0.05 && [eco_worst min] >= 0.02} {
    break
  }
  if {$round == 3} {
    lappend check_lines "misses left after two repairs on the extraction"
    break
  }
  hold_clock
  set routed [eco_snapshot]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  buffer_macro_outputs
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap
  repair_timing -hold -hold_margin 0.05
  lappend check_lines [eco_slack_line "repair $round"] [electrical "repair $round"]
  puts [join [lrange $check_lines end-1 end] \n]
  set placed [lindex $routed 0]
  dict for {name entry} $placed {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq [lindex $entry 0]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name entry} $placed {
    [$block findInst $name] setPlacementStatus [lindex $entry 4]
  }
  check_placement -verbose
  set touched [eco_changed_nets $routed]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Nets routed again after the extracted check: [llength $touched]"
  global_route -end_incremental
  unset_dont_touch [get_nets -hierarchical *]
  route_and_mend_antennas
}
check_antennas -report_file $::env(REPORTS_DIR)/revb_antennas.log
if {![design_is_routed]} {
  error "Revision B: the design has unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CELL COUNT
# No clock cell or macro may change, nor any base cell disappear, and the
# added, resized and moved cells together stay within the limit.
set changed [changes]
set failures {}
foreach name $frozen {
  foreach kind {added resized moved removed} {
    if {$name in [dict get $changed $kind]} {
      lappend failures "clock cell or macro $name $kind"
    }
  }
}
foreach name [dict get $changed removed] {
  lappend failures "base cell $name removed"
}
set total 0
foreach kind {added resized moved} {
  incr total [llength [dict get $changed $kind]]
}
if {$total > $limit} {
  lappend failures "$total changed cells, over the limit of $limit"
}

set masters {}
foreach name [dict get $changed added] {
  dict incr masters [[[$block findInst $name] getMaster] getName]
}
set report [open $report_file w]
puts $report "Revision B changed cells, against $base/6_final.odb"
puts $report ""
foreach kind {added resized moved removed} {
  puts $report [format "%-8s %5d" $kind [llength [dict get $changed $kind]]]
}
puts $report [format "%-8s %5d (limit %d)" total $total $limit]
puts $report ""
puts $report "Added by master: [lsort -stride 2 -index 0 $masters]"
puts $report "Moved with the egress pins: [llength $moved_ports]"
puts $report "Clock cells and macros checked: [llength $frozen]"
puts $report ""
puts $report "Worst slack in ns on the base's extraction, with placement estimates on the"
puts $report "nets that the repair saw change:"
puts $report $timing_before
puts $report $timing_repaired
puts $report ""
puts $report "Each round on the routed result's own extraction, each repair after it with"
puts $report "placement estimates on its new nets:"
puts $report [join $check_lines \n]
puts $report "Macro outputs given a buffer: $macro_buffers"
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

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
if {[llength $failures] > 0} {
  error "Revision B: [join $failures {; }]"
}

# LAST REPAIR ON THE ROUTED DATABASE
# The routed and filled database, timed on its own extraction at the slow,
# typical and fast corners, gets three repairs that no earlier step makes:
#  - clock pins of registers, clock gates and SRAMs over 120 ps of slew at
#    the typical corner get a clock buffer beside them, fed from their net;
#  - slew and capacitance are mended with test_mode free, since the flow's
#    constraints hold it at 0 and leave the nets behind it constant to
#    every earlier repair, while shift mode makes them live;
#  - setup by sizing only, then hold, each with a margin.
# Only new and resized cells are placed, and only nets whose pins changed
# are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) "slow typ fast"
load_design 5_4_route_pre_eco.odb 5_4_route_pre_eco.sdc
source $::env(DESIGN_DIR)/estimates.tcl
source $::env(DESIGN_DIR)/eco_lib.tcl
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
source $::env(KD_SDC_FILE)
set block [ord::get_db_block]

proc read_extraction {} {
  foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  }
}
read_extraction

set report_lines {}
proc note {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}

proc electrical {label} {
  note [format "%-8s  slew violations %d, capacitance violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

note [eco_slack_line routed]
electrical routed
set snapshot [eco_snapshot]
remove_fillers
global_route -start_incremental

# CLOCK PINS
# Every input on a clock net that is not a buffer, an inverter or a diode,
# with its worst slew at the typical corner, as sign-off judges clock pins.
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
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|antenna|dlygate)} [[$inst getMaster] getName]]} {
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
      set x [$box xCenter]
      set y [$box yCenter]
      dict lappend slow_pins [$net getName] [list $iterm [get_full_name $pin] $slew $x $y]
    }
  }
}
note "Clock pins: $sinks, [llength [concat {*}[dict values $slow_pins]]] over [expr {$clock_limit * 1000}] ps at the typical corner"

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
    set x [expr {[tcl::mathfunc::round [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]]}]
    set y [expr {[tcl::mathfunc::round [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]}]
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

# SLEW AND CAPACITANCE
# With test_mode free. The nets of the new buffers get placement estimates,
# every other net keeps its extraction, and a second pass mends what the
# first sized for no wire.
unset_case_analysis [get_ports test_mode]
note [format "%-8s  slew violations %d with test_mode free" free [sta::max_slew_violation_count]]
repair_design -slew_margin 10 -cap_margin 10 -verbose
estimate_parasitics -placement
read_extraction
repair_design -slew_margin 10 -cap_margin 10 -verbose
electrical design
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::env(REPORTS_DIR)/5_4_eco_electrical.rpt
set_case_analysis 0 [get_ports test_mode]

# SETUP AND HOLD
# Setup by sizing only, which keeps every net as routed, and hold by delay
# cells at the loads.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0.05 -verbose
note [eco_slack_line repaired]

# PLACEMENT OF NEW AND RESIZED CELLS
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

# ROUTES OF TOUCHED NETS
set touched [eco_changed_nets $snapshot]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "Cells added or resized: $changed; nets routed again: [llength $touched]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
set start [clock seconds]
eco_route 5_4_eco
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  eco_route 5_4_eco
}
note [format "Detailed routing: %.1f minutes on %d threads" [expr {([clock seconds] - $start) / 60.0}] [ord::thread_count]]
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "Last repair: the design has unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
puts $report "Last repair on the routed database (flow/eco.tcl). Slack in ns on the"
puts $report "extraction before the repair, with placement estimates on new nets after it;"
puts $report "the final report times the routed result."
puts $report ""
puts $report [join $report_lines \n]
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# LAST REPAIR
# The incremental routes after timing repair push some nets round the bank
# column, which leaves their drivers over the slew and capacitance limits
# with nothing to mend them before detailed routing. They are mended once
# more on the final global routes, and setup is then repaired by sizing
# only, which needs no new nets.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_last_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# DETOURS
# A net whose global route is more than twice its half-perimeter plus 300 um
# went round an obstacle. They are counted and listed with their spans, so
# that a run can be judged here, before detailed routing.
set block [ord::get_db_block]
set gcell 7200
set detours {}
set clock_detours 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy]) - $gcell}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$length > 2 * $span + 300000} {
    lappend detours [list [$net getName] [ord::dbu_to_microns $length] [ord::dbu_to_microns $span] \
      [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] \
      [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] [$net getSigType]]
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_detours
    }
  }
}
set report [open $::env(REPORTS_DIR)/detours.txt w]
foreach entry [lsort -real -decreasing -index 1 $detours] {
  puts $report [format "%-60s route %7.0f um  half-perimeter %6.0f um  pins (%.0f %.0f) to (%.0f %.0f)  %s" {*}$entry]
}
close $report
puts "Detours: [llength $detours] nets routed over twice their half-perimeter plus 300 um, $clock_detours of them clock nets, see detours.txt"

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(DESIGN_DIR)/estimates.tcl
set ::clock_tree_built 1
source $::env(KD_SDC_FILE)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The repair works on the routed wires, which run longer than the global
# route promised where nets were pushed round congestion.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::env(REPORTS_DIR)/5_2_route_electrical_before.rpt

# BEFORE
# Each instance with its master and place, and each net with its pins, so
# that only what the repair touched is placed and routed again.
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@[$inst getLocation]"
  }
  return [lsort $pins]
}
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_nets [$net getName] [pins_of $net]
  }
}

# REPAIR
# Slew, capacitance and fanout are mended first on the extracted wires. The
# resizer sees the nets of its new buffers with no wire at all, so every net
# then takes a placement estimate and the extraction again over it: the new
# nets keep their estimates, and a second pass mends the buffers that were
# sized for no wire. Setup is repaired by sizing only, which keeps every net
# as routed, and hold by delay cells at the loads. Clock nets are left alone.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner.spef
}
report_worst_slack -max -digits 3
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# PLACEMENT OF NEW AND RESIZED CELLS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# ROUTES OF TOUCHED NETS
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [pins_of $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "Route repair: [llength $changed] cells added or resized, $touched nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt -verbose 1 -drc_report_iter_step 5]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_repair_antennas.log
if {![design_is_routed]} {
  error "Route repair left unrouted nets."
}

# AFTER
# Timing on the new wires is read by the final report, which extracts again.
write_db $::env(RESULTS_DIR)/5_2_route.odb

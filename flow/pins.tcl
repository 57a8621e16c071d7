set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc box_of_master {master index} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set box [[[ord::get_db_block] findInst [lindex [lsort -dictionary $names] $index]] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

set head_box [box_of_master RM_IHPSG13_2P_512x32_c2_bm_bist 0]
set index_box [box_of_master RM_IHPSG13_1P_256x48_c2_bm_bist 0]
set bank_box [box_of_master RM_IHPSG13_1P_256x64_c2_bm_bist 0]

# HOST STREAM, WEST
# Along the ingress, between the index memories and the head table.
set low [expr {[lindex $index_box 3] + 20.0}]
set high [expr {[lindex $head_box 1] - 20.0}]
set_io_pin_constraint -region left:$low-$high -pin_names [get_ports host_*]

# EGRESS AND CREDITS, EAST
# Just above mid-height, next to the egress registers.
set low [expr {$die_height / 2.0 + 10.0}]
set high [expr {$die_height / 2.0 + 310.0}]
set_io_pin_constraint -region right:$low-$high -pin_names [get_ports fmt_*]

# SERVO, NORTH
# Over the egress strip.
set low [expr {[lindex $bank_box 2] + 10.0}]
set high [expr {$die_width - 20.0}]
set_io_pin_constraint -region top:$low-$high -pin_names [get_ports servo_*]

# CLOCKS, RESETS AND SCAN, SOUTH
# In the free stretch of the south edge nearest the middle, with both clocks
# in its centre where the tree roots start. Macros within 60 um of the south
# edge bound the stretches.
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [ord::dbu_to_microns [[$inst getBBox] yMin]] < [ord::dbu_to_microns [$core yMin]] + 60.0} {
    lappend blocked [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set free_left [ord::dbu_to_microns [$core xMin]]
set best {}
foreach span [concat [lsort -real -index 0 $blocked] [list [list [ord::dbu_to_microns [$core xMax]] 0]]] {
  lassign $span left right
  if {$left - $free_left >= 60.0} {
    set centre [expr {($free_left + $left) / 2.0}]
    if {$best eq "" || abs($centre - $die_width / 2.0) < abs([lindex $best 2] - $die_width / 2.0)} {
      set best [list [expr {$free_left + 10.0}] [expr {$left - 10.0}] $centre]
    }
  }
  set free_left [expr {max($free_left, $right)}]
}
lassign $best low high middle
set_io_pin_constraint -region bottom:[expr {$middle - 10.0}]-[expr {$middle + 10.0}] -pin_names [get_ports {clk_core clk_servo}]
set_io_pin_constraint -region bottom:$low-$high -pin_names [get_ports {rst_core_n rst_servo_n test_mode scan_en scan_in[*] scan_out[*]}]

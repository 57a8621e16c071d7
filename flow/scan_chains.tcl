set block [ord::get_db_block]

source $::env(DESIGN_DIR)/scan_trace.tcl

# SCAN FLOPS BY CLOCK
set core_flops {}
set servo_flops {}
foreach inst [$block getInsts] {
  if {[pin_of $inst SCD] eq ""} {
    continue
  }
  set clock [clock_of $inst]
  set box [$inst getBBox]
  set entry [list $inst [$box xMin] [$box yMin]]
  if {$clock eq "clk_core"} {
    lappend core_flops $entry
  } elseif {$clock eq "clk_servo"} {
    lappend servo_flops $entry
  } else {
    utl::error FLW 911 "scan flop [$inst getName] has no known clock"
  }
}

# ORDER BY PLACEMENT
# Chains 0 to 6 split the clk_core flops into strips of equal count from west
# to east, chain 7 takes the clk_servo flops. Each chain runs north along the
# west half of its strip and back south along the east half, so that it
# starts and ends near the scan pins on the south edge.
proc snake {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  set chain [lmap entry [concat $west $east] {lindex $entry 0}]
  for {set last [expr {[llength $chain] - 1}]} {$last > 0 && [at_boundary [lindex $chain $last]]} {incr last -1} {}
  if {$last < [llength $chain] - 1} {
    set end [lindex $chain $last]
    set chain [linsert [lreplace $chain $last $last] end $end]
  }
  return $chain
}

set core_flops [lsort -integer -index 1 $core_flops]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {([llength $core_flops] - $start) / ($core_chains - $chain)}]
  lappend chains [snake [lrange $core_flops $start [expr {$start + $length - 1}]]]
  incr start $length
}
lappend chains [snake $servo_flops]

# STITCH
set enable [inner_net scan_en]
set test_mode [inner_net test_mode]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [inner_net "scan_in\[$chain\]"]
  foreach flop $flops {
    [pin_of $flop SCE] connect $enable
    [pin_of $flop SCD] connect $previous
    set output [pin_of $flop Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }

  # The last flop reaches the scan output through an AND with test_mode, so
  # that the port stays low in functional mode as the RTL has it. The data
  # flops at the ends of the chains have no reset, and would otherwise leave
  # the port unknown after reset. The gate stands by the pin: its output is
  # constant in the flow's mode, so no repair would mend a long wire there.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set and_gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$and_gate findITerm A] connect $previous
  [$and_gate findITerm B] connect $test_mode
  [$and_gate findITerm X] connect $gated
  $and_gate setLocation [[$port getBBox] xMin] [expr {[[$block getCoreArea] yMin] + 7560}]
  $and_gate setPlacementStatus PLACED
  set previous $gated

  # The scan output leaves the tie that synthesis gave it, or its buffer takes
  # the gated last flop instead.
  set port_net [$port getNet]
  set driver [driver_of $port_net]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    set input [pin_of [$driver getInst] A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set old $port_net
    $port disconnect
    $port connect $previous
  }
  sweep $old
  puts $report "chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $report
puts "Scan chains: [llength $chains] stitched, see scan_chains.txt"

set block [ord::get_db_block]

# EGRESS STRIP
# The strip only guides global placement. The detailed placer would keep
# every cell outside the group out of it, port, repair, tree and hold
# buffers too, so the group is taken apart once the cells are in place.
set egress [$block findGroup egress]
foreach inst [$egress getInsts] {
  $egress removeInst $inst
}
odb::dbGroup_destroy $egress
odb::dbRegion_destroy [$block findRegion egress_strip]

# PAIR CHANNELS
# Each cell of a pair's own logic that the placer left outside the pair's
# channel moves to the nearest point inside it, a row in from its edges.
# The detailed placer then spreads them.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set upper [[$block findInst [lindex $banks [expr {2 * $pair}]]] getBBox]
  set lower [[$block findInst [lindex $banks [expr {2 * $pair + 1}]]] getBBox]
  set margin [ord::microns_to_dbu 4.0]
  dict set channels $pair [list [expr {[$lower xMin] + $margin}] [expr {[$lower yMax] + $margin}] \
    [expr {[$upper xMax] - $margin}] [expr {[$upper yMin] - $margin}]]
}
set moved 0
foreach inst [$block getInsts] {
  set property [odb::dbIntProperty_find $inst kd_pair]
  if {$property eq "NULL"} {
    continue
  }
  lassign [dict get $channels [$property getValue]] left bottom right top
  lassign [$inst getLocation] x y
  set new_x [expr {min(max($x, $left), $right - [[$inst getMaster] getWidth])}]
  set new_y [expr {min(max($y, $bottom), $top - [[$inst getMaster] getHeight])}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr moved
  }
}
puts "Pair channels: $moved cells drawn in"

# RESET TIES
# The flops without a reset share the tie that synthesis gave them until
# now. Neighbours are taken in strips of 40 um from west to east and north
# to south, and up to eight of them within 40 um of each other get a tie of
# their own in their middle, so that no tie net crosses a macro.
set strip 40.0
set tie_count 0
foreach tie [$block getInsts] {
  if {[[$tie getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi} || [$tie getPlacementStatus] eq "FIRM"} {
    continue
  }
  foreach iterm [$tie getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $tie} {
      set box [[$iterm getInst] getBBox]
      set x [ord::dbu_to_microns [$box xMin]]
      set y [ord::dbu_to_microns [$box yMin]]
      lappend loads [list [expr {int($x / $strip)}] $y $x $iterm]
    }
  }
  set loads [lsort -integer -index 0 [lsort -real -decreasing -index 1 $loads]]

  while {[llength $loads] > 0} {
    set column [lindex $loads 0 0]
    set group {}
    set top [lindex $loads 0 1]
    while {[llength $group] < 8 && [llength $loads] > 0 && [lindex $loads 0 0] == $column
           && $top - [lindex $loads 0 1] <= $strip} {
      lappend group [lindex $loads 0]
      set loads [lrange $loads 1 end]
    }
    set new_tie [odb::dbInst_create $block [$tie getMaster] "reset_tie_$tie_count"]
    set new_net [odb::dbNet_create $block "reset_tie_net_$tie_count"]
    foreach iterm [$new_tie getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        $iterm connect $new_net
      }
    }
    set x_sum 0.0
    set y_sum 0.0
    foreach load $group {
      lassign $load strip_index y x iterm
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      $iterm disconnect
      $iterm connect $new_net
    }
    set count [llength $group]
    $new_tie setLocation [ord::microns_to_dbu [expr {$x_sum / $count}]] [ord::microns_to_dbu [expr {$y_sum / $count}]]
    $new_tie setPlacementStatus PLACED
    incr tie_count
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "Reset ties: $tie_count for the flops without a reset"

# FLOORPLAN CELLS
# The channel mouth buffers were fixed for global placement only, and
# legalization may now shift them a little where repair resizes them. The
# macro ties stay fixed at their pins, since later legalizations pushed one
# more than 100 um away.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![string match macro_tie_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# SPARE CELLS
# After the reset ties, so that they keep their own, and before the chains,
# so that the spare flops are stitched.
source $::env(DESIGN_DIR)/spares.tcl

# SCAN CHAINS
source $::env(DESIGN_DIR)/scan_chains.tcl

# SCAN PORT BUFFERS
# The flow buffers the ports before the chains exist, so each scan port gets
# its own buffer here, at the pin.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set core_bottom [[$block getCoreArea] yMin]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set index [string trim [lindex [split [$bterm getName] {[}] 1] {]}]
  set kind [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
  set buffer [odb::dbInst_create $block $buffer_master "${kind}_scan_$index"]
  set buffered [odb::dbNet_create $block "${kind}_scan_net_$index"]
  if {$kind eq "input"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
  } else {
    $bterm disconnect
    $bterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
  }
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [expr {$core_bottom + 3780}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
global_connect
puts "Scan port buffers: $port_buffers"

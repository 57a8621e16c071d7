global core_left core_bottom bank_height
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# MACROS BY MASTER
# Instances of one master are taken in name order, so way 0 and bank 0 come first.
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macros [$master getName] [$inst getName]
  }
}
set macros [dict map {master names} $macros {lsort -dictionary $names}]
set head [lindex [dict get $macros RM_IHPSG13_2P_512x32_c2_bm_bist] 0]
set histories [dict get $macros RM_IHPSG13_2P_256x32_c2_bm_bist]
set banks [dict get $macros RM_IHPSG13_1P_256x64_c2_bm_bist]
set indexes [dict get $macros RM_IHPSG13_1P_256x48_c2_bm_bist]
if {[llength $histories] != 2 || [llength $banks] != 8 || [llength $indexes] != 2} {
  utl::error FLW 901 "floorplan expects 2 history, 8 bank and 2 index macros"
}

proc size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Lower left corners go on the site and track grid of the core. The wells of
# these SRAMs reach their edges, so neighbouring macros keep the kit's NBL.d
# distance of 2.2 um (KD_MACRO_GAP) and never abut. The banks of the column
# keep exact distances from its foot.
proc put {name x y orientation {exact 0}} {
  set x [expr {$::core_left + ceil(($x - $::core_left) / 0.48 - 1e-6) * 0.48}]
  if {!$exact} {
    set y [expr {$::core_bottom + floor(($y - $::core_bottom) / 0.42 + 1e-6) * 0.42}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# MATCH MACROS, NORTH WEST
# The head table and history 0 face south and history 1 faces north, all
# three onto the match channel that holds the per-byte loop.
lassign [size $head] head_width head_height
lassign [size [lindex $histories 0]] history_width history_height
set head_box [put $head $core_left [expr {$core_top - $head_height}] R0]
set gap $::env(KD_MACRO_GAP)
set history_x [expr {[lindex $head_box 2] + $gap}]
set history0_box [put [lindex $histories 0] $history_x [expr {$core_top - $history_height}] R0]
set history1_y [expr {[lindex $history0_box 1] - $::env(KD_MATCH_CHANNEL) - $history_height}]
set history1_box [put [lindex $histories 1] $history_x $history1_y MX]

# BANK COLUMN
# Four face-to-face pairs, back to back, each pair around its own channel.
# Segment 0 takes the northern pairs. When the core is too short for all
# four, the column keeps the northern pairs against the north edge and the
# rest stand on the south edge west of it, with the channels at full width.
# A pair off the column leaves a passage to it, through which the packer's
# nets reach that pair's channel.
lassign [size [lindex $banks 0]] bank_width bank_height
set pair_height [expr {2.0 * $bank_height + $::env(KD_BANK_CHANNEL)}]
set pair_pitch [expr {$pair_height + ceil($gap / 0.42) * 0.42}]
set column_pairs [expr {min(4, int(($core_top - $core_bottom + $pair_pitch - $pair_height) / $pair_pitch))}]
set column_height [expr {$column_pairs * $pair_pitch - $pair_pitch + $pair_height}]
set column_x [expr {$core_right - $::env(KD_EAST_STRIP) - $bank_width}]
if {$column_pairs == 4} {
  set column_top [expr {$core_bottom + ($core_top - $core_bottom + $column_height) / 2.0}]
} else {
  set column_top $core_top
}
set column_bottom [expr {$core_bottom + floor(($column_top - $column_height - $core_bottom) / 0.42) * 0.42}]
set side $::env(KD_BANK_SIDE)

proc put_pair {upper lower x bottom} {
  set lower_box [put $lower $x $bottom MX 1]
  set upper_box [put $upper $x [expr {$bottom + $::bank_height + $::env(KD_BANK_CHANNEL)}] R0 1]
  return [list [lindex $lower_box 0] [lindex $lower_box 1] [lindex $upper_box 2] [lindex $upper_box 3]]
}

set stacks {}
for {set pair 0} {$pair < 4} {incr pair} {
  set upper [lindex $banks [expr {2 * $pair}]]
  set lower [lindex $banks [expr {2 * $pair + 1}]]
  if {$pair < $column_pairs} {
    set bottom [expr {$column_bottom + ($column_pairs - 1 - $pair) * $pair_pitch}]
    lappend stacks [put_pair $upper $lower $column_x $bottom]
  } else {
    set x [expr {$column_x - $::env(KD_PAIR_PASSAGE) - ($pair - $column_pairs + 1) * $bank_width - ($pair - $column_pairs) * $side}]
    lappend stacks [put_pair $upper $lower $x $core_bottom]
  }
}
set column_right [expr {$column_x + $bank_width}]

# INDEX MACROS, SOUTH EDGE
# Index 1 stands beside index 0 in the south west corner, or, where a bank
# pair has left the column, in the south east corner under the egress strip.
# Under the column it closed the only way round the column's foot, through
# which the egress, clock and scan nets pass.
lassign [size [lindex $indexes 0]] index_width index_height
set index0_box [put [lindex $indexes 0] $core_left $core_bottom MX]
if {$column_pairs == 4} {
  set index1_box [put [lindex $indexes 1] [expr {[lindex $index0_box 2] + $gap}] $core_bottom MX]
} else {
  set index1_box [put [lindex $indexes 1] [expr {$core_right - $index_width - 0.47}] $core_bottom MX]
}
foreach pair_box $stacks {
  if {[lindex $pair_box 1] < [lindex $index1_box 3] && [lindex $pair_box 0] < [lindex $index0_box 2]} {
    utl::error FLW 902 "a bank pair finds no room on the south edge"
  }
}

# KEEP-OUTS
# The strips beside each pair of banks hold no cells. The pair channels stay
# open for the capture flops at the bank pins.
foreach pair_box $stacks {
  lassign $pair_box left bottom right top
  create_blockage -region [list [expr {$left - $side}] $bottom $left $top]
  create_blockage -region [list $right $bottom [expr {$right + $side}] $top]
}

# SCAN FLOPS
# Flops become scan flops before the grid goes in. The chains are stitched
# after global placement.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

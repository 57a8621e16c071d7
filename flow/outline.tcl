# OUTLINE
# The die is twice as wide as it is tall. Its core holds the grown cell area
# and the macros at the planned utilization.
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set core_area [expr {($::env(KD_CELL_GROWTH) * $::env(KD_CELL_AREA) + $macro_area) / $::env(KD_UTILIZATION)}]

# The margins are whole sites and rows, so that the rows and the tracks share
# a grid.
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($::env(KD_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(KD_MARGIN) / $row_height) * $row_height}]

# Solve (aspect * h - 2 margin_x) * (h - 2 margin_y) = core area for the die height h.
set aspect $::env(KD_ASPECT)
set b [expr {-2.0 * ($aspect * $margin_y + $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Whole rows up and whole sites across.
set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]
set core_width [expr {$die_width - 2.0 * $margin_x}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA), macros [format %.0f $macro_area] um2"

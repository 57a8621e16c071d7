# Repair cells worth four points of the core, placed in a corner.
set block [ord::get_db_block]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set count [expr {int(0.04 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight]))}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master surplus_buffer_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}

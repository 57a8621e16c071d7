set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_c*r*_nand2_1_2 [$inst getName]]} {
    break
  }
}

# The database refuses to resize a dont_touch cell, so the flag is lifted
# for the swap alone.
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
$inst setDoNotTouch 1

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_c*r*_mux2_1_8 [$inst getName]]} {
    break
  }
}

# The database refuses to remove a dont_touch cell.
$inst setDoNotTouch 0
odb::dbInst_destroy $inst

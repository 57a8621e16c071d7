set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_c*r*_inv_1_0 [$inst getName]]} {
    break
  }
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [ord::microns_to_dbu 200]}] $y

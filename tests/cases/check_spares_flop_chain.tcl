set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_c*r*_sdfrbpq_1_* [$inst getName]]} {
    break
  }
}
[$inst findITerm SCD] disconnect

set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend names [$inst getName]
  }
}
set inst [[ord::get_db_block] findInst [lindex [lsort -dictionary $names] end]]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM

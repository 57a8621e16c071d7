# History 0 moves back against the head table, half a site off its edge.
set block [ord::get_db_block]
set head_right 0
set history ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_2P_512x32_c2_bm_bist { set head_right [[$inst getBBox] xMax] }
    RM_IHPSG13_2P_256x32_c2_bm_bist {
      if {$history eq "" || [[$inst getBBox] yMax] > [[$history getBBox] yMax]} {
        set history $inst
      }
    }
  }
}
$history setPlacementStatus PLACED
$history setLocation [expr {$head_right + 480}] [lindex [$history getLocation] 1]
$history setPlacementStatus FIRM

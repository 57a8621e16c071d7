set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend names [$inst getName]
  }
}
set bank [$block findInst [lindex [lsort -dictionary $names] 0]]
foreach iterm [$bank getITerms] {
  if {[[$iterm getMTerm] getName] eq "A_CLK"} {
    set clock_pin $iterm
  }
}

set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$bank getLocation] x y
for {set stage 0} {$stage < 3} {incr stage} {
  set net [$clock_pin getNet]
  set delay [odb::dbInst_create $block $master "late_clock_$stage"]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set late_net [odb::dbNet_create $block "late_clock_net_$stage"]
  foreach iterm [$delay getITerms] {
    switch [[$iterm getMTerm] getName] {
      A { $iterm connect $net }
      X { $iterm connect $late_net }
    }
  }
  $clock_pin disconnect
  $clock_pin connect $late_net
}

# Eight delay cells ahead of fmt_tvalid put its flop about 3 ns further from the pin.
set block [ord::get_db_block]
set port [$block findBTerm fmt_tvalid]
set net [$port getNet]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set x [[$port getBBox] xMin]
set y [[$port getBBox] yMin]
for {set stage 0} {$stage < 8} {incr stage} {
  set delay [odb::dbInst_create $block $master "late_port_$stage"]
  $delay setLocation [expr {$x - 20000}] $y
  $delay setPlacementStatus PLACED
  set late_net [odb::dbNet_create $block "late_port_net_$stage"]
  foreach iterm [$delay getITerms] {
    switch [[$iterm getMTerm] getName] {
      A { $iterm connect $net }
      X { $iterm connect $late_net }
    }
  }
  $port connect $late_net
  set net $late_net
}

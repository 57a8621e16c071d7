# One flop leaves its clock leaf for the leaf of the next flop on another net.
set block [ord::get_db_block]
set leaf ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$leaf eq ""} {
    set leaf [$clock_pin getNet]
    set flop $inst
  } elseif {[$clock_pin getNet] ne $leaf} {
    set target [$clock_pin getNet]
    break
  }
}
set moved [$flop findITerm CLK]
$moved disconnect
$moved connect $target

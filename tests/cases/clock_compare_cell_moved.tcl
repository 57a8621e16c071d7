# The first buffer below clk_core moves one site to the east.
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set buffer [$iterm getInst]
    break
  }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + $site}] $y

# The first buffer below clk_core drops to the next smaller size.
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set buffer [$iterm getInst]
    break
  }
}
set smaller [dict get {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2} [[$buffer getMaster] getName]]
$buffer swapMaster [[ord::get_db] findMaster $smaller]

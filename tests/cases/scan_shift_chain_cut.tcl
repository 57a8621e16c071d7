set block [ord::get_db_block]

# The scan output's AND with test_mode passes the chain on its A input.
proc flop_behind {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_and2_* [[$inst getMaster] getName]]} {
        return [flop_behind [[$inst findITerm A] getNet]]
      }
      return $inst
    }
  }
  error "no driver on [$net getName]"
}

set flop [flop_behind [[$block findBTerm "scan_out\[3\]"] getNet]]
for {set step 0} {$step < 200} {incr step} {
  set flop [flop_behind [[$flop findITerm SCD] getNet]]
}
set input [$flop findITerm SCD]
$input disconnect
$input connect [odb::dbNet_create $block scan_cut]
puts "scan input of [$flop getName] left open"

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

set flop [flop_behind [[$block findBTerm "scan_out\[2\]"] getNet]]
for {set step 0} {$step < 250} {incr step} {
  set flop [flop_behind [[$flop findITerm SCD] getNet]]
}

set low ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set low [[$inst findITerm L_LO] getNet]
    break
  }
}
set enable [$flop findITerm SCE]
$enable disconnect
$enable connect $low
puts "scan enable of [$flop getName] tied low"

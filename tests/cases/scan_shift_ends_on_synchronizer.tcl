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

set port [$block findBTerm "scan_out\[7\]"]
set last [flop_behind [$port getNet]]
set input [[$block findBTerm "scan_in\[7\]"] getNet]
foreach iterm [$input getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set input [[$inst findITerm X] getNet]
  }
}
set first ""
set second ""
foreach iterm [$input getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set first [$iterm getInst]
  }
}
foreach iterm [[[$first findITerm Q] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set second [$iterm getInst]
  }
}
if {![regexp {(stage1|sample1)} [$first getName]]} {
  error "chain 7 starts on [$first getName]"
}

foreach {flop net} [list $second $input $first [[$last findITerm Q] getNet]] {
  set pin [$flop findITerm SCD]
  $pin disconnect
  $pin connect $net
}
$port disconnect
$port connect [[$first findITerm Q] getNet]
puts "chain 7 now ends on [$first getName]"

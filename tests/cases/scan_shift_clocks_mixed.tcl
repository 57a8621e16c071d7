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

# The flop ten places before each chain's end, and the flop after it.
proc chain_place {block chain} {
  set next [flop_behind [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set flop [flop_behind [[$next findITerm SCD] getNet]]
  for {set step 0} {$step < 10} {incr step} {
    set next $flop
    set flop [flop_behind [[$flop findITerm SCD] getNet]]
  }
  return [list $flop $next]
}

lassign [chain_place $block 6] core_flop core_next
lassign [chain_place $block 7] servo_flop servo_next

set core_input [[$core_flop findITerm SCD] getNet]
set servo_input [[$servo_flop findITerm SCD] getNet]
foreach {flop net} [list $core_flop $servo_input $servo_flop $core_input \
                         $core_next [[$servo_flop findITerm Q] getNet] \
                         $servo_next [[$core_flop findITerm Q] getNet]] {
  set pin [$flop findITerm SCD]
  $pin disconnect
  $pin connect $net
}
puts "[$core_flop getName] and [$servo_flop getName] swapped"

read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
lassign $::env(SPARES_AT) at_x at_y
set x [ord::microns_to_dbu $at_x]
set y [ord::microns_to_dbu $at_y]

# FREE SPARES
# A gate is free while its inputs are on its cluster's ties and its output
# drives nothing, a diode while it is open, a flop while D is on a tie.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || $pin in {CLK SCD SCE Q}} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT" || ![string match spare_*_tie_net_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

set found {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c[0-9]+r[0-9]+_} [$inst getName]] || [string match *_tie_* [$inst getName]] || ![is_free $inst]} {
    continue
  }
  lassign [$inst getLocation] sx sy
  lappend found [list [ord::dbu_to_microns [expr {abs($sx - $x) + abs($sy - $y)}]] [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy]]
}
set found [lsort -real -index 0 $found]
puts [format "%d free spares, nearest to %s um first" [llength $found] $::env(SPARES_AT)]
foreach entry [lrange $found 0 [expr {$::env(SPARES_COUNT) - 1}]] {
  puts [format "%8.1f um  %-28s %-18s at %8.2f %8.2f" {*}$entry]
}

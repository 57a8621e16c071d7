read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set out [open $::env(SPARES_CSV) w]
puts $out "kind,name,x0,y0,x1,y1"
set die [$block getDieArea]
puts $out "die,die,0,0,[ord::dbu_to_microns [$die xMax]],[ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^spare_c[0-9]+r[0-9]+_} [$inst getName]]} {
    set kind spare
  } elseif {[$master getType] eq "CORE" && ![string match sg13g2_tie* [$master getName]]} {
    set kind logic
  } else {
    continue
  }
  puts $out "$kind,[$inst getName],[join $corners ,]"
}
close $out

read_db $::env(RC_ODB)
set names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    lappend names [$net getName]
  }
}
report_wire_length -net $names -detailed_route -verbose -file $::env(RC_LENGTHS)

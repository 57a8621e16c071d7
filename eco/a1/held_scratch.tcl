read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HELD_DEF)
set block [ord::get_db_block]

# A net to be routed that still has wires loses them.
set routed {}
foreach name [split [string trim [exec cat $::env(HELD_NETS)]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held route: net $name is not in [file tail $::env(HELD_DEF)]"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set routed $name 1
}

# HOLD
# Every other signal net becomes a special net whose special wires are its
# own shapes, so that the router neither moves nor reroutes it.
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set copy [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        odb::dbSBox_create $copy [$box getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  $net setSpecial
  odb::dbWire_destroy $wire
  incr held
}
puts "Held route: $held nets held, [dict size $routed] routed"

# ROUTE
source $::env(FASTROUTE_TCL)
global_route
# The router stops after 12 iterations. Where a pin has no access left it
# goes on for over half an hour without settling (A1 with every other net
# held: 19 to 27 violations from the 5th iteration to the 54th).
# Twenty access points a pin, from the default of three, so that a pin
# that a held wire partly covers keeps some that are free.
detailed_route -output_drc $::env(HELD_DRC) -droute_end_iter 12 -min_access_points 20 -verbose 1
write_db $::env(HELD_ODB)

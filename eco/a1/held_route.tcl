# HELD ROUTE
# The given nets are routed with every other signal net held exactly as it
# is. The block goes to a DEF, a session of its own holds the other nets and
# routes these there (eco/a1/held_scratch.tcl), and only the routed nets'
# wires come back into this block, so the other nets' wires are never
# rewritten here.
#
# A held wire can cover a pin of a routed net, which then has no access: A0
# ran Metal2 over spare outputs that were connected to nothing. The nets in
# release are routed too, and each held net that the router names in a
# violation is released as well and the route run again, three rounds at
# most. Returns the violation count and the released nets.
proc held_route {label nets {release {}}} {
  set block [ord::get_db_block]
  set def $::env(RESULTS_DIR)/${label}_held.def
  write_def $def

  set routed [concat $nets $release]
  set released $release
  for {set round 1} {1} {incr round} {
    set names $::env(RESULTS_DIR)/${label}_held_nets_$round.txt
    set odb $::env(RESULTS_DIR)/${label}_held_$round.odb
    set drc $::env(REPORTS_DIR)/${label}_held_drc_$round.rpt
    set file [open $names w]
    foreach net $routed {
      puts $file [$net getName]
    }
    close $file
    set ::env(HELD_DEF) $def
    set ::env(HELD_NETS) $names
    set ::env(HELD_ODB) $odb
    set ::env(HELD_DRC) $drc
    set start [clock seconds]
    exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(DESIGN_DIR)/../eco/a1/held_scratch.tcl > $::env(LOG_DIR)/${label}_held_$round.log 2>@1
    set file [open $drc]
    set report [read $file]
    close $file
    set violations [regexp -all {violation type:} $report]
    set blocking {}
    foreach {line name} [regexp -all -inline {net:(\S+)} $report] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $routed && $net ni $blocking} {
        lappend blocking $net
      }
    }
    puts "$label round $round: [llength $routed] nets routed, $violations violations, [expr {[clock seconds] - $start}] s, held nets in them: [lmap net $blocking {$net getName}]"
    if {$violations == 0 || [llength $blocking] == 0 || $round == 3} {
      break
    }
    lappend routed {*}$blocking
    lappend released {*}$blocking
  }

  # SPLICE
  # Each routed net's wire is decoded from the scratch database and encoded
  # again here, layers and vias found by name, with its junctions renumbered.
  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $odb
  set source [[$scratch getChip] getBlock]
  set tech [[ord::get_db] getTech]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  foreach net $routed {
    set from [[$source findNet [$net getName]] getWire]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$from eq "NULL"} {
      continue
    }
    set wire [odb::dbWire_create $net]
    # The decoder returns a patch's offsets only through references, which
    # Tcl has not, so they are read from the raw entries (opcode 14 with its
    # first offset, then three operands).
    set rects {}
    for {set index 0} {$index < [$from length]} {incr index} {
      if {([$from getOpcode $index] & 0x1f) == 14} {
        lappend rects [lmap offset {0 1 2 3} {$from getData [expr {$index + $offset}]}]
      }
    }
    $decoder begin $from
    $encoder begin $wire
    set junctions {}
    while {[set opcode [$decoder next]] != 12} {
      switch $opcode {
        0 {
          set layer [$tech findLayer [[$decoder getLayer] getName]]
          $encoder newPath $layer [$decoder getWireType]
        }
        1 {
          $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
        }
        4 {
          dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
        }
        5 {
          dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
        }
        7 {
          dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
        }
        8 {
          set rects [lassign $rects rect]
          $encoder addRect {*}$rect
        }
        9 {
          set iterm [$decoder getITerm]
          $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
        }
        default {
          error "held route: opcode $opcode in the wire of [$net getName] is not copied"
        }
      }
    }
    $encoder end
    if {[held_shapes $wire] ne [held_shapes $from]} {
      error "held route: the wire of [$net getName] differs from the routed one"
    }
  }
  odb::dbDatabase_destroy $scratch
  return [list $violations $released]
}

proc held_shapes {wire} {
  set shapes {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      set name [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
      lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

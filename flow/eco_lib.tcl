# PROCEDURES FOR REPAIRS ON A ROUTED DATABASE
# Shared by the last repair of the flow (flow/eco.tcl) and the Revision B
# ECO (eco/revb.tcl).

# Worst setup and hold slack in ns at each corner that the session defines.
proc eco_slack_line {label} {
  set line [format "%-8s" $label]
  foreach corner {slow typ fast} {
    set scene [sta::find_scene $corner]
    if {$scene eq "NULL"} {
      continue
    }
    foreach {side name} {max setup min hold} {
      append line [format "  %s %s %7.3f" $name $corner [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
    }
  }
  return $line
}

# Each instance's master and place, and each net's pins, so that a repair
# can find what it changed.
proc eco_pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@[$inst getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_snapshot {} {
  set insts {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [eco_pins_of $net]
    }
  }
  return [list $insts $nets]
}

# Nets whose pins differ from the snapshot's, new nets included.
proc eco_changed_nets {snapshot} {
  set before [lindex $snapshot 1]
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_pins_of $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# HELD NETS
# The router rewrites every net that it reads. A net is held by making it a
# special net with a copy of its wires for the router's run, with its own
# wires detached and given back afterwards. The router then crashed writing
# its access points over those of the routed database, so they are cleared
# first.
proc eco_hold {nets} {
  set held {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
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
    $net clearGuides
    $wire detach
    lappend held [list $net $wire]
  }
  if {[llength $held] > 0} {
    foreach inst [[ord::get_db_block] getInsts] {
      foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
      }
    }
  }
  return $held
}

proc eco_release {held} {
  foreach entry $held {
    lassign $entry net wire
    foreach copy [$net getSWires] {
      odb::dbSWire_destroy $copy
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "the router wrote wires on held net [$net getName]"
    }
    $wire attach $net
  }
}

# Detailed routing. The router can stop on a pin of an untouched net that
# finds no access point past the net's old wires (DRT-1231). Those nets lose
# their wires too, and the router starts again, three times at most.
# The trunk nets with their non-default rule routed only in the full detailed
# route: in a repair the router left 17 of them open (DRT-0206). A trunk net
# with its wires is held, and one that the repair changed is routed again at
# default width.
proc eco_route {label} {
  set block [ord::get_db_block]
  set rule_nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      $net setNonDefaultRule NULL
      puts "$label: [$net getName] is routed again at default width"
    } else {
      lappend rule_nets $net
    }
  }
  set held [eco_hold $rule_nets]
  set route_log ""
  set arguments [list -output_drc $::env(REPORTS_DIR)/${label}_drc.rpt -output_maze $::env(RESULTS_DIR)/${label}_maze.log -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  for {set attempt 1} {[catch {tee -variable route_log [list detailed_route {*}$arguments]} message]} {incr attempt} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt > 3 || [llength $pins] == 0} {
      error "$label: detailed routing failed: $message"
    }
    global_route -start_incremental
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts "Pin $pin has no access point: net [$net getName] loses its wires"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  eco_release $held
}

# EXTRACTION
# The database in ODB is extracted with the kit's rules in a process of its
# own (flow/extract.tcl) and read at each corner of the session, with its
# capacitance times 1.12 at the slow corner, 1.0 at the typical one and 0.88
# at the fast one, as sign-off takes it.
proc eco_extract {odb} {
  set spef [file rootname $odb].spef
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -exit $::env(DESIGN_DIR)/extract.tcl > $::env(LOG_DIR)/[file tail [file rootname $odb]]_extract.log 2>@1
  foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
    if {[sta::find_scene $corner] ne "NULL"} {
      exec python3 $::env(DESIGN_DIR)/../scripts/scale_spef.py $spef [file rootname $spef]_$corner.spef $factor
    }
  }
  return [file rootname $spef]
}

proc eco_read_extraction {root} {
  foreach corner {slow typ fast} {
    if {[sta::find_scene $corner] ne "NULL"} {
      read_spef -corner $corner ${root}_$corner.spef
    }
  }
}

# Worst slack in ns over the corners of the session.
proc eco_worst {side} {
  set worst 1.0
  foreach corner {slow typ fast} {
    set scene [sta::find_scene $corner]
    if {$scene ne "NULL"} {
      set worst [expr {min($worst, [sta::worst_slack_scene $scene $side] * 1e9)}]
    }
  }
  return $worst
}

# Slew and capacitance violations, counted with test_mode free, since shift
# mode makes the nets behind it live, and against Liberty's limits, which
# sign-off holds, rather than the flow's slew target of 0.8 ns
# (flow/estimates.tcl), to which the repairs work.
proc eco_electrical {} {
  unset_case_analysis [get_ports test_mode]
  set_max_transition 10 [current_design]
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_max_transition 0.8 [current_design]
  set_case_analysis 0 [get_ports test_mode]
  return $counts
}

# MACRO OUTPUTS
# The resizer neither sizes a macro nor buffers a net that a macro drives,
# so each macro output within 10% of its capacitance limit gets a buffer
# beside it that drives the whole net. The kit's SRAM outputs all have a
# limit of 64 fF; the design's limit is tightened to 90% of that to find
# them, and restored. On the eighteenth run the router pushed index 0's
# A_DOUT[4] to 65.5 fF, and after that was buffered, A_DOUT[38] to 64.03 fF.
proc macro_outputs_near_limit {} {
  set_max_capacitance [expr {0.9 * 0.064}] [current_design]
  tee -quiet -variable text {report_check_types -max_capacitance -violators}
  set_max_capacitance 1.0 [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    if {[string first / $name] < 0} {
      continue
    }
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "pin $name of the capacitance report not found"
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc buffer_macro_outputs {} {
  global macro_buffers
  if {![info exists macro_buffers]} {
    set macro_buffers 0
  }
  foreach pin [macro_outputs_near_limit] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
      -buffer_name macro_out_$macro_buffers -net_name macro_out_net_$macro_buffers
    puts "Macro output [get_full_name $pin]: a buffer drives its net [get_full_name $net]"
    incr macro_buffers
  }
}

set clocks {clk_core clk_servo}
set base_file $::env(CLOCK_BASE_ODB)
set revision_file $::env(CLOCK_REVB_ODB)
foreach file [list $base_file $revision_file] {
  if {![file readable $file]} {
    error "compare_clock_trees: cannot read $file"
  }
}

# LIBRARIES AND DATABASES
# The revision under comparison is the session's own database, so that a test
# case can damage it through ord. The base goes into a second database.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $revision_file
set revision_block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_file
set base_block [[$base_db getChip] getBlock]

if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

# The output pins that a clock at an input pin of a master reaches, from the
# combinational arcs of its Liberty cell, and whether the pin clocks a
# register or SRAM. Buffers, inverters and clock gates pass the clock on.
proc clock_arcs {master pin} {
  global arcs
  set key $master/$pin
  if {![info exists arcs($key)]} {
    set cell [sta::find_liberty_cell $master]
    if {$cell eq "NULL" || $cell eq ""} {
      error "compare_clock_trees: no Liberty cell for $master, so the clock cannot be traced through it"
    }
    set outputs {}
    set register 0
    foreach arc_set [$cell timing_arc_sets] {
      if {[[$arc_set from] name] ne $pin} {
        continue
      }
      switch [$arc_set role] {
        combinational { lappend outputs [[$arc_set to] name] }
        "Reg Clk to Q" - setup { set register 1 }
      }
    }
    set arcs($key) [list [lsort -unique $outputs] $register]
  }
  return $arcs($key)
}

# Traces every clock from its port down to the register and SRAM clock pins.
# Returns a dict with the clock cells (name to master, location in DBU,
# orientation and placement status), the clock nets (name to driver and
# sorted sinks, and whether a register or SRAM clock pin is among them) and
# the clock of each net.
proc trace_clocks {block} {
  global clocks
  set cells {}
  set nets {}
  set net_clock {}
  set cell_clock {}
  set clock_pins {}
  set diodes {}
  foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "compare_clock_trees: no net on port $clock"
    }
    set queue [list [$port getNet]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set net_name [$net getName]
      if {[dict exists $nets $net_name]} {
        continue
      }
      set driver ""
      set sinks {}
      set leaf 0
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver port/[$bterm getName]
        } else {
          lappend sinks port/[$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set pin_name [$inst getName]/$pin
        if {[$iterm isOutputSignal]} {
          set driver $pin_name
          continue
        }

        # Antenna diodes are counted apart, since repair may add them to any
        # net and they carry no clock.
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
          dict incr diodes $clock
          continue
        }
        lappend sinks $pin_name
        set master [[$inst getMaster] getName]
        lassign [clock_arcs $master $pin] outputs register
        if {[llength $outputs] == 0} {
          if {$register} {
            dict incr clock_pins $clock
            set leaf 1
          }
          continue
        }
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        dict set cell_clock [$inst getName] $clock
        foreach output $outputs {
          set next [[$inst findITerm $output] getNet]
          if {$next ne "NULL"} {
            lappend queue $next
          }
        }
      }
      dict set nets $net_name [list $driver [lsort $sinks] $leaf]
      dict set net_clock $net_name $clock
    }
  }
  return [dict create cells $cells nets $nets clock $net_clock cell_clock $cell_clock clock_pins $clock_pins diodes $diodes]
}

set base [trace_clocks $base_block]
set revision [trace_clocks $revision_block]

# A clock that reaches no register would compare equal to an equally empty
# one, so it fails.
foreach clock $clocks {
  if {![dict exists $base clock_pins $clock]} {
    error "compare_clock_trees: $clock reaches no register or SRAM clock pin in [file tail $base_file]"
  }
}

# COMPARISON
set differences {}
set added_sinks {}

proc differ {check detail} {
  global differences
  lappend differences [format "FAIL  %-14s %s" $check $detail]
}

proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc microns {block dbu} {
  return [format %.2f [expr {double($dbu) / [$block getDbUnitsPerMicron]}]]
}

set base_cells [dict get $base cells]
set revision_cells [dict get $revision cells]
dict for {name cell} $base_cells {
  if {![dict exists $revision_cells $name]} {
    differ cell_removed "$name ([lindex $cell 0]) is no clock cell in the revision"
    continue
  }
  lassign $cell master x y orient status
  lassign [dict get $revision_cells $name] new_master new_x new_y new_orient new_status
  if {$new_master ne $master} {
    differ cell_resized "$name $master -> $new_master"
  }
  if {$new_x != $x || $new_y != $y} {
    differ cell_moved "$name ([microns $base_block $x], [microns $base_block $y]) -> ([microns $base_block $new_x], [microns $base_block $new_y]) um"
  }
  if {$new_orient ne $orient} {
    differ cell_orientation "$name $orient -> $new_orient"
  }
  if {$new_status ne $status} {
    differ cell_status "$name $status -> $new_status"
  }
}
dict for {name cell} $revision_cells {
  if {![dict exists $base_cells $name]} {
    differ cell_added "$name ([lindex $cell 0]) is a clock cell only in the revision"
  }
}

# New flops may join an existing leaf, so a sink on a leaf whose instance the
# base does not have is listed but passes. Every other sink change fails.
set base_nets [dict get $base nets]
set revision_nets [dict get $revision nets]
dict for {name net} $base_nets {
  if {![dict exists $revision_nets $name]} {
    differ net_removed "$name is no clock net in the revision"
    continue
  }
  lassign $net driver sinks leaf
  lassign [dict get $revision_nets $name] new_driver new_sinks
  if {$new_driver ne $driver} {
    differ net_driver "$name driven by $driver -> $new_driver"
  }
  foreach sink $sinks {
    if {$sink ni $new_sinks} {
      differ sink_moved "$sink left $name"
    }
  }
  foreach sink $new_sinks {
    if {$sink in $sinks} {
      continue
    }
    set inst_name [instance_of $sink]
    if {[string match port/* $sink] || [$base_block findInst $inst_name] ne "NULL"} {
      differ sink_moved "$sink joined $name"
    } elseif {!$leaf} {
      differ sink_added "$sink joined $name, which is no leaf"
    } else {
      lappend added_sinks "$sink on $name"
    }
  }
}
dict for {name net} $revision_nets {
  if {![dict exists $base_nets $name]} {
    differ net_added "$name is a clock net only in the revision"
  }
}

# REPORT
# Every pin that ends the trace, register and SRAM clock pins and others
# such as antenna diodes.
proc count_sinks {trace clock} {
  set count 0
  dict for {name net} [dict get $trace nets] {
    if {[dict get $trace clock $name] ne $clock} {
      continue
    }
    foreach sink [lindex $net 1] {
      if {![dict exists [dict get $trace cells] [instance_of $sink]]} {
        incr count
      }
    }
  }
  return $count
}

proc count_nets {trace clock} {
  return [llength [lsearch -all [dict values [dict get $trace clock]] $clock]]
}

set lines {}
lappend lines "Clock tree comparison"
lappend lines "base      $base_file"
lappend lines "revision  $revision_file"
lappend lines ""
lappend lines [format "%-10s %-9s %12s %12s %12s %12s %12s" clock database "clock cells" "clock nets" "clock pins" "all sinks" "diodes"]
foreach clock $clocks {
  foreach {label trace} [list base $base revision $revision] {
    set cell_count [llength [lsearch -all [dict values [dict get $trace cell_clock]] $clock]]
    set pins [expr {[dict exists $trace clock_pins $clock] ? [dict get $trace clock_pins $clock] : 0}]
    set diode_count [expr {[dict exists $trace diodes $clock] ? [dict get $trace diodes $clock] : 0}]
    lappend lines [format "%-10s %-9s %12d %12d %12d %12d %12d" $clock $label $cell_count [count_nets $trace $clock] $pins [count_sinks $trace $clock] $diode_count]
  }
}
lappend lines ""
lappend lines "Compared: every clock cell (master, location, orientation, placement status) and every clock net (driver and sinks). Antenna diodes on clock nets are counted, not compared."
lappend lines "Sinks on new instances: [llength $added_sinks]"
foreach sink [lrange $added_sinks 0 19] {
  lappend lines "added $sink"
}
if {[llength $added_sinks] > 20} {
  lappend lines "added ... [expr {[llength $added_sinks] - 20}] more"
}
foreach line [lrange $differences 0 39] {
  lappend lines $line
}
if {[llength $differences] > 40} {
  lappend lines "FAIL  ... [expr {[llength $differences] - 40}] more differences"
}
if {[llength $differences] == 0} {
  lappend lines "pass  clock_trees     identical in [dict size $base_cells] clock cells and [dict size $base_nets] clock nets"
}
lappend lines "compare_clock_trees: [llength $differences] differences"

puts [join $lines \n]
if {[info exists ::env(CLOCK_COMPARE_REPORT)]} {
  file mkdir [file dirname $::env(CLOCK_COMPARE_REPORT)]
  set report [open $::env(CLOCK_COMPARE_REPORT) w]
  puts $report [join $lines \n]
  close $report
}
if {[llength $differences] > 0} {
  exit 1
}

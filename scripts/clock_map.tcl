# LAYOUT AND CORNERS
set clock clk_core
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(KD_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DESIGN_DIR)/estimates.tcl
set spef [file rootname $::env(CLOCK_ODB)].spef
if {[file exists $spef]} {
  # The kit's extraction has one corner. Capacitance is scaled by 1.12 at
  # the slow corner and 0.88 at the fast one, as sign-off and the flow's
  # repairs after routing do.
  foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
    set corner_spef $spef
    if {$factor != 1.0} {
      set corner_spef [file rootname $spef]_$corner.spef
      exec python3 $::env(DESIGN_DIR)/../scripts/scale_spef.py $spef $corner_spef $factor
    }
    read_spef -corner $corner $corner_spef
  }
  set parasitics "extracted, [file tail $spef], capacitance scaled 1.12 slow and 0.88 fast"
} elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_routing"} {
  # The routes that the global-route stage stored in the database.
  estimate_parasitics -global_routing
  set parasitics "global routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::worst_slack_cmd max
puts "Clock latency map of [file tail $::env(CLOCK_ODB)], parasitics $parasitics"

# Late arrival in ns of the rising clock edge at a pin, by corner.
proc arrival {pin corner} {
  global clock
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> at name] && $at eq $corner && $name eq $clock} {
      set time [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc times_of {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [lmap corner $::corners {arrival $pin $corner}]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# TREE WALK
# From the clock port down through buffers, inverters, delay cells and clock
# gates. Each clock cell keeps its stage count from the port, its driver and
# the first clock gate above it; each sink the same.
set out_folder $::env(CLOCK_MAP_DIR)
file mkdir $out_folder
set cell_file [open $out_folder/cells.csv w]
set sink_file [open $out_folder/sinks.csv w]
puts $cell_file "name,master,stage,x,y,driver,driver_x,driver_y,gate,slow,typ,fast"
puts $sink_file "pin,kind,unit,x,y,stage,gate,buffers_to_gate,driver,driver_x,driver_y,slow,typ,fast"

proc is_clock_cell {master} {
  foreach pattern {sg13g2_buf* sg13g2_inv* sg13g2_dlygate* *lgcp*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

set bterm [$block findBTerm $clock]
set box [$bterm getBBox]
set port_xy [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
set queue [list [list [$bterm getNet] 0 $clock $port_xy "" 0]]
set done {}
set cell_count 0
set sink_count 0
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net stage driver driver_xy gate buffers
  if {[dict exists $done [$net getName]]} {
    continue
  }
  dict set done [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    lassign [centre $iterm] x y
    if {[is_clock_cell $master] && $pin_name in {A CLK}} {
      set output [output_of $inst]
      set cell_gate $gate
      set cell_buffers $buffers
      if {[string match *lgcp* $master]} {
        set cell_gate [$inst getName]
      } elseif {$gate eq ""} {
        incr cell_buffers
      }
      puts $cell_file [join [concat [list [$inst getName] $master [expr {$stage + 1}] $x $y $driver {*}$driver_xy $cell_gate] [times_of $iterm]] ,]
      incr cell_count
      if {$output ne ""} {
        lappend queue [list [$output getNet] [expr {$stage + 1}] [$inst getName] [list $x $y] $cell_gate $cell_buffers]
      }
      continue
    }
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "flop"}]
    set unit [lindex [split [$inst getName] .] 0]
    puts $sink_file [join [concat [list [$inst getName]/$pin_name $kind $unit $x $y $stage $gate $buffers $driver {*}$driver_xy] [times_of $iterm]] ,]
    incr sink_count
  }
}
close $cell_file
close $sink_file

# FLOORPLAN
set floor_file [open $out_folder/floorplan.csv w]
puts $floor_file "name,kind,x0,y0,x1,y1"
set die [$block getDieArea]
puts $floor_file [join [list die die {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]] ,]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $floor_file [join [list [$inst getName] macro {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]] ,]
  }
}
puts $floor_file [join [list $clock port {*}$port_xy {*}$port_xy] ,]
close $floor_file
puts "Clock cells $cell_count, sinks $sink_count, written to $out_folder"

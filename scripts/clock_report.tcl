# TARGETS
# Nanoseconds, from the specification's clock tree targets.
set insertion_limit 3.0
set skew_limit 0.6
set sram_lead_limit 0.5
set port_limit 2.5
set clock clk_core

# LAYOUT AND CORNERS
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CLOCK_ODB)

# A test case damages the layout in memory before the checks.
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

# The mode's own constraints, as sign-off reads them, with the tree built.
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(KD_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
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
  source $::env(DESIGN_DIR)/estimates.tcl
  estimate_parasitics -global_routing
  set parasitics "global routing"
} else {
  source $::env(DESIGN_DIR)/estimates.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::worst_slack_cmd max
puts "Clock report of [file tail $::env(CLOCK_ODB)], mode $mode, parasitics $parasitics"

set failures 0

proc check {name ok detail} {
  global failures
  puts [format "%s  %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# The early and late arrival in ns of the clock's rising edge at a pin, by
# corner, as a dict of corner to {early late}.
proc arrivals {pin} {
  global clock
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] || $name ne $clock} {
        continue
      }
      set time [expr {[$path arrival] * 1e9}]
      set key $corner,$side
      if {![dict exists $found $key]} {
        dict set found $key $time
      } else {
        dict set found $key [tcl::mathfunc::$side $time [dict get $found $key]]
      }
    }
    $paths finish
  }
  return $found
}

proc late {times corner} {
  return [dict get $times $corner,max]
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# SINKS
# Every flop and SRAM clock pin of the clock. Clock gates are part of the
# tree and no sinks.
set sinks {}
set srams {}
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
  set master [get_name [[$pin instance] cell]]
  if {[string match *lgcp* $master]} {
    continue
  }
  set times [arrivals $pin]
  if {[dict size $times] == 0} {
    continue
  }
  dict set sinks [get_full_name $pin] $times
  if {[string match RM_IHPSG13_* $master]} {
    dict set srams [get_full_name $pin] $pin
  }
}
puts "Sinks of $clock: [dict size $sinks], [dict size $srams] of them SRAM clock pins"

# INSERTION DELAY AND SKEW
foreach corner $corners {
  set values [lmap {name times} $sinks {late $times $corner}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set detail [format "%s: min %.3f, max %.3f, mean %.3f ns" $corner $low $high $mean]
  if {$corner eq "slow"} {
    check insertion_$corner [expr {$high <= $insertion_limit}] "$detail, limit $insertion_limit"
  } else {
    puts [format "info  %-22s %s" insertion_$corner $detail]
  }
  check skew_$corner [expr {$high - $low <= $skew_limit}] [format "%s: %.3f ns over all sinks, limit %.1f" $corner [expr {$high - $low}] $skew_limit]
}

# SRAM CLOCK PINS
# Each SRAM clock pin against the flops that launch into the pins of its
# port and that capture from them. A flop may arrive from 0 to 0.5 ns after
# the SRAM clock pin.
set sram_misses {}
set sram_lines {}
dict for {name clock_pin} $srams {
  set inst [$clock_pin instance]
  set port [string index [get_name [$clock_pin port]] 0]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $inst] {
    set pin_name [get_name [$pin port]]
    if {[string index $pin_name 0] ne $port || $pin_name eq [get_name [$clock_pin port]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set partners {}
  if {[llength $inputs] > 0} {
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {![get_property $start is_port] && [$start instance] ne $inst} {
        dict set partners [get_full_name [$start instance]] 1
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      if {![get_property $end is_port] && [$end instance] ne $inst} {
        dict set partners [get_full_name [$end instance]] 1
      }
    }
  }
  set sram_times [dict get $sinks $name]
  foreach corner $corners {
    set leads {}
    foreach partner [dict keys $partners] {
      set partner_pin [clock_pin_of [get_cells $partner]]
      if {$partner_pin eq "" || ![dict exists $sinks [get_full_name $partner_pin]]} {
        continue
      }
      lappend leads [expr {[late [dict get $sinks [get_full_name $partner_pin]] $corner] - [late $sram_times $corner]}]
    }
    if {[llength $leads] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$leads]
    set high [tcl::mathfunc::max {*}$leads]
    lappend sram_lines [format "      %-55s %-4s %4d flops, lead %6.3f to %6.3f ns" $name $corner [llength $leads] $low $high]
    if {$low < 0.0 || $high > $sram_lead_limit} {
      lappend sram_misses [format "%s %s %.3f to %.3f" $name $corner $low $high]
    }
  }
}
check sram_offset [expr {[llength $sram_misses] == 0}] \
  [expr {[llength $sram_misses] ? [join [lrange $sram_misses 0 3] "; "] : "every SRAM clock pin 0 to $sram_lead_limit ns ahead of its flops"}]
foreach line $sram_lines {
  puts $line
}

# PORT REGISTERS
# The flops that drive the host and egress outputs and take their inputs.
set port_flops {}
set outputs [get_ports -quiet {host_* fmt_*} -filter "direction == output"]
set inputs [get_ports -quiet {host_* fmt_*} -filter "direction == input"]
foreach start [get_fanin -to $outputs -startpoints_only -flat] {
  if {![get_property $start is_port]} {
    dict set port_flops [get_full_name [$start instance]] 1
  }
}
foreach end [get_fanout -from $inputs -endpoints_only -flat] {
  if {![get_property $end is_port]} {
    dict set port_flops [get_full_name [$end instance]] 1
  }
}
foreach corner $corners {
  set values {}
  foreach flop [dict keys $port_flops] {
    set pin [clock_pin_of [get_cells $flop]]
    if {$pin ne "" && [dict exists $sinks [get_full_name $pin]]} {
      lappend values [late [dict get $sinks [get_full_name $pin]] $corner]
    }
  }
  set high [tcl::mathfunc::max {*}$values]
  set detail [format "%s: %d flops, %.3f to %.3f ns" $corner [llength $values] [tcl::mathfunc::min {*}$values] $high]
  if {$corner eq "slow"} {
    check port_registers_$corner [expr {$high <= $port_limit}] "$detail, limit $port_limit"
  } else {
    puts [format "info  %-22s %s" port_registers_$corner $detail]
  }
}

# LATER REVISION PORT BUDGETS
# The later revision raises the host and egress delays to 4.2 ns on the same
# tree. Its budgets are taken from the clock root, not from the mean arrival,
# as a chip that times its registers from its own root would, so that a late
# port register shows. Func at the slow corner only.
if {$mode eq "func"} {
  set ports [get_ports {host_* fmt_*}]
  set_input_delay -clock clk_core -max 4.2 [get_ports {host_* fmt_*} -filter "direction == input"]
  set_output_delay -clock clk_core -max 4.2 [get_ports {host_* fmt_*} -filter "direction == output"]
  set worst ""
  foreach port [get_ports {host_* fmt_*}] {
    set path [find_timing_paths -through $port -path_delay max -corner slow]
    if {[llength $path] == 0} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $port]]
    }
  }
  if {$worst eq ""} {
    check revision_b_ports 0 "no path through the host and egress ports"
  } else {
    lassign $worst slack port
    check revision_b_ports [expr {$slack >= 0.0}] [format "slow: worst setup slack %.3f ns at %s with 4.2 ns port delays from the clock root" $slack $port]
  }
}

puts "clock_report: $failures failed"
if {$failures > 0} {
  exit 1
}

global block clock inserted
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again before the tree is trimmed and the
# timing repaired.
set ::clock_tree_built 1
source $::env(KD_SDC_FILE)
source $::env(DESIGN_DIR)/clock_wires.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set clock clk_core

# Late arrival in ns of the rising clock edge at a pin, at a corner.
proc arrival {pin {corner slow}} {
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

proc retime {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc sink_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc odb_pin {pin} {
  return [sta::sta_to_db_pin $pin]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc pin_named {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  return ""
}

# Puts a cell of the master between a pin and its net, at the pin.
set inserted 0
proc insert_before {iterm master} {
  global block inserted
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_trim_$inserted"]
  set new_net [odb::dbNet_create $block "clock_trim_net_$inserted"]
  $new_net setSigType CLOCK
  lassign [[$iterm getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [pin_named $cell A] connect $net
  [pin_named $cell X] connect $new_net
  $iterm disconnect
  $iterm connect $new_net
  incr inserted
}

# EARLY BRANCHES
# Branches whose flops all arrive more than 0.32 ns before the latest sink
# get buffers in front of their clock gate or leaf buffer. That keeps the
# skew inside the limit without moving the latest sinks.
proc branch_times {pins} {
  return [lmap pin $pins {arrival $pin}]
}

retime
set latest 0.0
set branches {}
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
  set master [get_name [[$pin instance] cell]]
  if {[string match *lgcp* $master] || [string match RM_* $master] || [arrival $pin] eq ""} {
    continue
  }
  set latest [expr {max($latest, [arrival $pin])}]

  # The branch is the nearest clock gate above the flop, or else its leaf
  # buffer.
  set leaf [driver_of [[odb_pin $pin] getNet]]
  set branch $leaf
  while {$branch ne "" && ![string match *lgcp* [[[$branch getInst] getMaster] getName]]} {
    set input [pin_named [$branch getInst] A]
    set branch [expr {$input eq "" || [llength [[$input getNet] getBTerms]] > 0 ? "" : [driver_of [$input getNet]]}]
  }
  if {$branch eq ""} {
    set branch $leaf
  }
  dict lappend branches [[$branch getInst] getName] $pin
}
set floor [expr {$latest - 0.32}]
set delayed 0
dict for {name pins} $branches {
  set inst [$block findInst $name]
  set input [pin_named $inst [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set times [branch_times $pins]
  for {set step 0} {$step < 8} {incr step} {
    if {[tcl::mathfunc::min {*}$times] >= $floor || [tcl::mathfunc::max {*}$times] > $latest - 0.12} {
      break
    }
    insert_before $input sg13g2_buf_2
    incr delayed
    retime
    set times [branch_times $pins]
  }
}
# How much later than the SRAM clock pin its flops arrive, least and most,
# over the slow and the fast corner.
proc sram_lead {partner_pins clock_pin} {
  set leads {}
  foreach corner {slow fast} {
    set sram [arrival $clock_pin $corner]
    foreach pin $partner_pins {
      lappend leads [expr {[arrival $pin $corner] - $sram}]
    }
  }
  return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# SRAM CLOCK PINS
# Each SRAM clock pin should lead the flops that launch into its port and
# capture from it by 0.03 to 0.4 ns, inside the 0 to 0.5 ns of the
# specification. A pin that lags moves up its branch of the tree, one buffer
# at a time, and a pin that leads too far gets a small buffer in front.
retime
set moved 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach clock_iterm [$inst getITerms] {
    set port_name [[$clock_iterm getMTerm] getName]
    if {$port_name ni {A_CLK B_CLK}} {
      continue
    }
    set port [string index $port_name 0]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[string index $name 0] ne $port || $name eq $port_name || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/$name]
      if {[$iterm getIoType] eq "INPUT"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set partners {}
    if {[llength $inputs] > 0} {
      foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {![get_property $start is_port]} {
          lappend partners [$start instance]
        }
      }
    }
    if {[llength $outputs] > 0} {
      foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        if {![get_property $end is_port]} {
          lappend partners [$end instance]
        }
      }
    }
    set partner_pins {}
    foreach partner [lsort -unique $partners] {
      set pin [sink_pin $partner]
      if {$pin ne "" && ![string match RM_* [get_name [$partner cell]]]} {
        lappend partner_pins $pin
      }
    }
    set clock_pin [get_pins [$inst getName]/$port_name]

    for {set step 0} {$step < 8} {incr step} {
      lassign [sram_lead $partner_pins $clock_pin] low high
      if {$low >= 0.03 && $high <= 0.4 || $high - $low > 0.37 && $low >= 0.0 && $high <= 0.45} {
        break
      }
      if {$low < 0.03} {
        # Up to the next net above with room for one more sink, below the
        # root and any clock gate.
        set below [$clock_iterm getNet]
        set above $below
        while {1} {
          set driver [driver_of $above]
          if {$driver eq "" || [string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
            set above ""
            break
          }
          set above [[pin_named [$driver getInst] A] getNet]
          if {[llength [$above getBTerms]] > 0} {
            set above ""
            break
          }
          if {[llength [$above getITerms]] <= 8} {
            break
          }
        }
        if {$above eq ""} {
          break
        }
        set driver [driver_of $below]
        $clock_iterm disconnect
        $clock_iterm connect $above
        if {[llength [$below getITerms]] == 1} {
          set buffer [$driver getInst]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $below
        }
      } else {
        insert_before $clock_iterm sg13g2_buf_1
      }
      incr moved
      retime
    }
    lassign [sram_lead $partner_pins $clock_pin] low high
    puts [format "SRAM clock %s/%s: its flops follow by %.3f to %.3f ns" [$inst getName] $port_name $low $high]
  }
}

puts "Clock trim: $moved SRAM steps, $delayed buffers on early branches, latest sink at [format %.3f $latest] ns"

# TIMING REPAIR
global_connect
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

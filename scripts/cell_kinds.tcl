source $::env(DESIGN_DIR)/scan_trace.tcl
set layout [expr {[info exists ::env(KINDS_ODB)] ? $::env(KINDS_ODB) : "6_final.odb"}]
set layout_path [file join $::env(RESULTS_DIR) $layout]
read_db $layout_path
set block [ord::get_db_block]

# Cell names that synthesis gave, from the synthesized database beside the
# layout. Repair keeps the name of a cell that it resizes.
set synth_path [expr {[info exists ::env(KINDS_SYNTH_ODB)] ? $::env(KINDS_SYNTH_ODB) : [file join [file dirname $layout_path] 1_synth.odb]}]
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_path
set synthesized [dict create]
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  dict set synthesized [$inst getName] 1
}

# CLOCK NETS
# Forward from each port that clocks a flop, through every cell that is not
# a sink. Flops and macros end the search, so the cells found are the tree's
# buffers, inverters, delay cells, dummy loads, clock gates and their copies.
set roots [dict create]
foreach inst [$block getInsts] {
  if {[pin_of $inst CLK] ne "" && [pin_of $inst Q] ne "" && [clock_of $inst] ne ""} {
    dict set roots [clock_of $inst] 1
  }
}
set clock_cells [dict create]
set pending {}
foreach root [dict keys $roots] {
  set port [$block findBTerm $root]
  if {$port ne "NULL"} {
    lappend pending [$port getNet]
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock] || [pin_of $inst Q] ne ""
        || [dict exists $clock_cells $inst]} {
      continue
    }
    dict set clock_cells $inst 1
    set output [output_pin_of $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
}

# SPARE USE
# A spare is used once an input has left its cluster's tie nets, other than
# the clock and scan pins of a flop, or its output feeds more than the chain.
proc spare_used {inst cluster} {
  set is_flop [expr {[pin_of $inst CLK] ne ""}]
  set is_diode [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND} || $is_flop && $pin in {CLK SCD SCE}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" ? !$is_diode : ![string match ${cluster}_tie_net_* [$net getName]]} {
        return 1
      }
    } elseif {$net ne "NULL"} {
      set loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          incr loads
        }
      }
      if {$loads > $is_flop} {
        return 1
      }
    }
  }
  return 0
}

# KINDS
# The first rule that matches gives the kind. Port buffers are known by the
# names that the flow's port buffering and the scan port step give them,
# since repair may put a buffer between a port and its own.
set kinds {
  synthesis "logic from synthesis"
  scan_flops "scan flops"
  scan_gates "scan output gates"
  clock "clock tree"
  repair_buffers "repair and hold buffers"
  delay_cells "delay cells"
  port_buffers "port buffers"
  mouth_buffers "channel mouth buffers"
  added_logic "other logic added after synthesis"
  ties "ties"
  diodes "antenna diodes"
  spares_free "spares, free"
  spares_used "spares, used"
  spare_ties "spare ties"
  fill "fill"
  decap "decap"
  tap "tap"
  macros "macros"
}
set counts [dict create]
foreach kind [dict keys $kinds] {
  dict set counts $kind 0
}
set added_names [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master isFiller]} {
    set kind [expr {[string match *decap* $master_name] ? "decap" : "fill"}]
  } elseif {[regexp {^(spare_c[0-9]+r[0-9]+)_} $name -> cluster]} {
    if {[string match sg13g2_tie* $master_name]} {
      set kind spare_ties
    } else {
      set kind [expr {[spare_used $inst $cluster] ? "spares_used" : "spares_free"}]
    }
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    set kind diodes
  } elseif {[string match sg13g2_tie* $master_name]} {
    set kind ties
  } elseif {[dict exists $clock_cells $inst]} {
    set kind clock
  } elseif {[pin_of $inst SCD] ne ""} {
    set kind scan_flops
  } elseif {[string match scan_out_gate_* $name]} {
    set kind scan_gates
  } elseif {[string match mouth_* $name]} {
    set kind mouth_buffers
  } elseif {[is_buffer $inst] && [regexp {^(input|output)([0-9]+|_scan_[0-9]+)$} $name]} {
    set kind port_buffers
  } elseif {[dict exists $synthesized $name]} {
    set kind synthesis
  } elseif {[string match sg13g2_dlygate* $master_name]} {
    set kind delay_cells
  } elseif {[is_buffer $inst]} {
    set kind repair_buffers
  } else {
    set kind added_logic
    regsub -all {[0-9]+} $name {N} pattern
    dict incr added_names "$pattern ([string map {sg13g2_ {}} $master_name])"
  }
  dict incr counts $kind
}

# TABLE
set physical {fill decap tap}
puts "cell_kinds on $layout"
puts [format "%-36s %8s" kind cells]
set total 0
set placed 0
foreach kind [dict keys $kinds] {
  if {$kind eq "macros"} {
    continue
  }
  puts [format "%-36s %8d" [dict get $kinds $kind] [dict get $counts $kind]]
  incr total [dict get $counts $kind]
  if {$kind ni $physical} {
    incr placed [dict get $counts $kind]
  }
}
puts [format "%-36s %8d" "total standard cells" $total]
puts [format "%-36s %8d" "total without fill, decap and tap" $placed]
puts [format "%-36s %8d" "macros, apart" [dict get $counts macros]]
foreach pattern [lsort [dict keys $added_names]] {
  puts "      added after synthesis: $pattern [dict get $added_names $pattern]"
}

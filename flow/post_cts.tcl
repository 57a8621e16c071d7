global block clock tree
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again before the tree is trimmed and the
# timing repaired.
set ::clock_tree_built 1
source $::env(KD_SDC_FILE)
source $::env(DESIGN_DIR)/estimates.tcl

source $::env(DESIGN_DIR)/clock_lib.tcl

# CLOCK TRUNKS
# The builder puts each root buffer at the middle of its sinks, some 500 um
# from the clock pin, and the input port drove that wire alone. A trunk of
# strong buffers now starts at the pin and reaches the root in steps of at
# most 400 um, first north, then across. The designed clk_core tree has its
# own trunk already.
set core [$block getCoreArea]
set ports [expr {$::env(KD_CLOCK_TREE) eq "designed" ? {clk_servo} : {clk_core clk_servo}}]
foreach port $ports {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {max([$pin_box yMin], [$core yMin] + 2000)}]
  set xs {}
  set ys {}
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set root_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set root_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set rise [expr {abs($root_y - $pin_y)}]
  set length [expr {$rise + abs($root_x - $pin_x)}]
  set steps [expr {max(1, int(ceil($length / 400000.0)))}]
  set net [$bterm getNet]
  for {set step 0} {$step < $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    if {$along <= $rise} {
      set x $pin_x
      set y [expr {$pin_y + ($root_y > $pin_y ? 1 : -1) * $along}]
    } else {
      set x [expr {$pin_x + ($root_x > $pin_x ? 1 : -1) * ($along - $rise)}]
      set y $root_y
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clktrunk_${port}_$step -net_name clktrunk_net_${port}_$step
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clktrunk_${port}_$step* [[$iterm getInst] getName]]} {
        set net [[driver_of_inst [$iterm getInst]] getNet]
        break
      }
    }
  }
  puts [format "Clock trunk %s: %d buffers over %.0f um" $port $steps [ord::dbu_to_microns $length]]
  if {$port eq "clk_core"} {
    set trunk_end $net
  }
}

# The SRAM clock pins wait on the end of the trunk until they join their
# branch below.
foreach entry $::kd_sram_clocks {
  [lindex $entry 0] connect $trunk_end
}
detailed_placement

# BUFFERS TO THEIR LOADS
# The builder places a buffer at its branch point, which may lie on a macro,
# and legalization then puts it on the far side of the macro from its loads.
# Each tree buffer moves to the middle of its loads, leaves first, and the
# detailed placer puts it on the nearest free site.
proc tree_level {inst} {
  set level 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set next [$sink getInst]
      if {[$sink getIoType] eq "INPUT" && [string match clkbuf_* [$next getName]]} {
        set level [expr {max($level, [tree_level $next] + 1)}]
      }
    }
  }
  return $level
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend tree_buffers [list [tree_level $inst] $inst]
  }
}
set moved 0
foreach entry [lsort -integer -index 0 $tree_buffers] {
  set inst [lindex $entry 1]
  set xs {}
  set ys {}
  set dummies {}
  foreach sink [[[driver_of_inst $inst] getNet] getITerms] {
    if {[$sink getIoType] ne "INPUT"} {
      continue
    }
    if {[string match clkload* [[$sink getInst] getName]]} {
      lappend dummies [$sink getInst]
      continue
    }
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $x $y
  incr moved

  # The builder's dummy loads, which only balance a branch, may stand across
  # a macro and drew the buffer onto it. They follow the buffer instead.
  foreach dummy $dummies {
    $dummy setLocation $x $y
  }
}
detailed_placement
puts "Tree buffers: $moved moved to the middle of their loads"

# HEADS TO THEIR LOADS
# In the designed tree a gate or cluster head drives one root buffer of the
# builder, which may stand 100 um away. A gate has only one drive strength,
# so it moves next to that buffer and the strong tap above drives the long
# wire instead.
if {$::env(KD_CLOCK_TREE) eq "designed"} {
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_gate $inst] && ![string match clkhead_* $name]} {
      continue
    }
    set output [driver_of_inst $inst]
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    if {[llength $loads] != 1 || ![string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} {
      continue
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    $inst setLocation $x $y
    incr moved
  }
  detailed_placement
  puts "Clock heads: $moved moved beside their root buffers"
}

# SRAM HEADS
if {$::env(KD_CLOCK_TREE) eq "designed"} {
  retime
  tune_sram_heads
  detailed_placement
}

# BRANCH AND SRAM TRIMS
# The tree that the builder builds whole is trimmed branch by branch. The
# designed tree has its stages set by construction and is left as built.
if {$::env(KD_CLOCK_TREE) eq "builder"} {
  source $::env(DESIGN_DIR)/clock_trim.tcl
}

# TRUNK RULE
# The trunk carries every flop's clock over up to 2 mm, so its wires get
# twice the width and spacing, for lower resistance and coupling.
if {$::env(KD_CLOCK_TREE) eq "designed" && $::env(KD_TRUNK_NDR)} {
  create_ndr -name kd_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
  foreach net $::kd_trunk_nets {
    assign_ndr -ndr kd_trunk -net [$net getName]
  }
  puts "Trunk rule: [llength $::kd_trunk_nets] nets at twice the width and spacing"
}

# TIMING REPAIR
global_connect
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

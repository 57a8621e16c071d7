# The tree builder builds only the nets below the gate and cluster heads that
# this script puts under its trunk, so it has no gated and ungated branches
# to balance against each other.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set ::kd_trunk_master [[ord::get_db] findMaster $::env(KD_TRUNK_BUFFER)]
set head_master [[ord::get_db] findMaster $::env(KD_HEAD_BUFFER)]
set sram_master [[ord::get_db] findMaster $::env(KD_SRAM_HEAD_BUFFER)]

proc add_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  lassign [off_macros $x $y] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

# A point that falls on a macro or its halo moves to the nearest side of it,
# so that legalization does not carry the cell to the far side.
proc off_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set best [lindex [lsort -real -index 0 [list \
        [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]] 0]
      return [lrange $best 1 2]
    }
  }
  return [list $x $y]
}

proc centre_of {points} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double([llength $points])}]
  return [list $x $y]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# GATE HEADS
# Every clock gate and clone of clk_core. Each drives a local tree that the
# builder will build.
set heads {}
set built_nets {}
set ungated {}
set spare_flops {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend heads [list [$inst findITerm CLK] {*}[pin_centre $iterm] gate]
    lappend built_nets [[$inst findITerm GCLK] getNet]
  } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [string match spare_* [$inst getName]]} {
    lappend spare_flops [list $iterm {*}[pin_centre $iterm]]
  } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend ungated [list $iterm {*}[pin_centre $iterm]]
  } else {
    utl::error FLW 911 "clk_core drives [$inst getName]/[[$iterm getMTerm] getName], which is neither a clock gate nor a clock pin"
  }
}
set gate_count [llength $heads]

# CLUSTER HEADS
# The ungated flops in groups of the clone rule's span and size, each behind
# a head buffer at its middle, so that an ungated flop has as many stages
# above it as a gated one.
set count [expr {max(1, int(ceil([llength $ungated] / double($::env(KD_GATE_SINKS)))))}]
while {1} {
  set groups [group_sinks $ungated $count]
  set widest [tcl::mathfunc::max {*}[lmap group $groups {span_of $group}]]
  set largest [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]]
  if {$widest <= [ord::microns_to_dbu $::env(KD_GATE_SPAN)] && $largest <= $::env(KD_GATE_SINKS)} {
    break
  }
  incr count
}
set groups [merge_single_sinks [split_across_macros $groups]]

# A spare flop joins the nearest cluster of the design's flops. On its own
# it would be a head of one flop, which the builder leaves without levels,
# and a head more on its tap delays the others.
foreach spare $spare_flops {
  lassign [lrange $spare 1 2] x y
  set best 0
  set best_distance ""
  for {set group 0} {$group < [llength $groups]} {incr group} {
    lassign [centre_of [lindex $groups $group]] cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {[crosses_macro $x $y $cx $cy]} {
      set distance [expr {$distance + $::kd_crossing_penalty}]
    }
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  lset groups $best [concat [lindex $groups $best] [list $spare]]
}

set index 0
foreach group $groups {
  lassign [centre_of $group] x y
  lassign [add_buffer $head_master clkhead_$index $clock_net $x $y] inst net
  foreach point $group {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend heads [list [$inst findITerm A] [expr {int($x)}] [expr {int($y)}] cluster]
  lappend built_nets $net
  incr index
}
set cluster_count $index

# SRAM HEADS
# The SRAM clock pins left the clock net at the start of this stage. Each
# macro gets a head of two small buffers beside its clock pins, so that its
# pins sit one stage above the flops' leaf level and lead the flops around
# them by about one leaf buffer's delay.
set sram_pins {}
foreach entry $::kd_sram_clocks {
  set iterm [lindex $entry 0]
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $sram_pins {
  set points [lmap iterm $iterms {list $iterm {*}[pin_centre $iterm]}]
  lassign [centre_of $points] x y
  set box [[$block findInst $name] getBBox]
  set gap [ord::microns_to_dbu 6]
  set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $gap : [$box yMax] + $gap}]
  lassign [add_buffer $sram_master clksram_$index $clock_net $x $y] inst net
  lassign [add_buffer $sram_master clksram_${index}_pins $net $x $y] second pins_net
  foreach iterm $iterms {
    $iterm connect $pins_net
  }
  lappend heads [list [$inst findITerm A] [expr {int($x)}] [expr {int($y)}] sram]
  incr index
}
set ::kd_sram_clocks {}
set sram_count $index

# TRUNK
# Method of means and medians: the heads are split into equal counts across
# the longer side of their bounding box, level by level, and each part gets
# a buffer at its middle that drives the parts below it. Every head then has
# the same number of trunk stages above it. A four-way split halves each
# half again across its own longer side, so that the four parts lie round
# their driver as in an H-tree rather than in a row.
proc split_heads {heads ways} {
  if {$ways == 4} {
    return [concat {*}[lmap half [split_heads $heads 2] {split_heads $half 2}]]
  }
  set xs [lmap head $heads {lindex $head 1}]
  set ys [lmap head $heads {lindex $head 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $heads]
  set parts {}
  for {set part 0} {$part < $ways} {incr part} {
    set first [expr {int(round($part * [llength $sorted] / double($ways)))}]
    set last [expr {int(round(($part + 1) * [llength $sorted] / double($ways))) - 1}]
    lappend parts [lrange $sorted $first $last]
  }
  return $parts
}

proc build_trunk {points splits input_net name} {
  if {[llength $splits] == 0} {
    set heads [concat {*}[lmap point $points {lindex $point 0}]]
    if {[llength $heads] > 8} {
      utl::error FLW 912 "tap $name would drive [llength $heads] heads, over the fanout limit of 8"
    }
    foreach head $heads {
      set iterm [lindex $head 0]
      $iterm disconnect
      $iterm connect $input_net
    }
    lappend ::kd_taps [list $name [llength $heads]]
    return
  }
  set ways [lindex $splits 0]
  if {[llength $points] < $ways} {
    set ways [llength $points]
  }
  set parts [split_heads $points $ways]
  for {set part 0} {$part < [llength $parts]} {incr part} {
    set group [lindex $parts $part]
    lassign [centre_of $group] x y
    lassign [add_buffer $::kd_trunk_master ${name}_$part $input_net $x $y] inst net
    lappend ::kd_trunk_nets $net
    build_trunk $group [lrange $splits 1 end] $net ${name}_$part
  }
}

# TAP GROUPS
# Equal-count halving gives long, thin groups at the last level, whose heads
# lie far from their tap. The taps' groups start from that halving and are
# then made compact: each round every head goes to the nearest tap centre
# that has room, nearest pairs first, and the centres move to their heads.
# A head on the far side of a macro counts KD_MACRO_CROSSING um farther.
proc tap_groups {heads count capacity} {
  set groups [list $heads]
  while {[llength $groups] < $count} {
    set groups [concat {*}[lmap group $groups {split_heads $group 2}]]
  }
  set centres [lmap group $groups {centre_of $group}]
  for {set round 0} {$round < 12} {incr round} {
    set pairs {}
    for {set head 0} {$head < [llength $heads]} {incr head} {
      lassign [lrange [lindex $heads $head] 1 2] x y
      for {set centre 0} {$centre < [llength $centres]} {incr centre} {
        lassign [lindex $centres $centre] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {[crosses_macro $x $y $cx $cy]} {
          set distance [expr {$distance + $::kd_crossing_penalty}]
        }
        lappend pairs [list $distance $head $centre]
      }
    }
    set owner [lrepeat [llength $heads] -1]
    set room [lrepeat [llength $centres] $capacity]
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance head centre
      if {[lindex $owner $head] < 0 && [lindex $room $centre] > 0} {
        lset owner $head $centre
        lset room $centre [expr {[lindex $room $centre] - 1}]
      }
    }
    # A centre left without heads takes the head farthest from its own.
    for {set centre 0} {$centre < [llength $centres]} {incr centre} {
      if {[lsearch -exact $owner $centre] >= 0} {
        continue
      }
      set farthest -1
      set far 0
      for {set head 0} {$head < [llength $heads]} {incr head} {
        set other [lindex $owner $head]
        if {[llength [lsearch -all -exact $owner $other]] < 2} {
          continue
        }
        lassign [lrange [lindex $heads $head] 1 2] x y
        lassign [lindex $centres $other] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance > $far} {
          set far $distance
          set farthest $head
        }
      }
      lset owner $farthest $centre
    }
    set groups [lrepeat [llength $centres] {}]
    for {set head 0} {$head < [llength $heads]} {incr head} {
      set centre [lindex $owner $head]
      lset groups $centre [concat [lindex $groups $centre] [list [lindex $heads $head]]]
    }
    set centres [lmap group $groups {centre_of $group}]
  }
  if {[lsearch -exact $groups {}] >= 0} {
    utl::error FLW 913 "a tap group has no heads; fewer taps are needed"
  }
  return [lmap group $groups centre $centres {list $group {*}$centre}]
}

# From the pin the trunk runs north to the middle of all heads in steps of
# at most KD_TRUNK_STEP um, then splits. Its first buffer sits at the pin
# and its last at the middle.
set box [[$block findBTerm clk_core] getBBox]
set core [$block getCoreArea]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {max([$box yMax], [$core yMin] + [ord::microns_to_dbu 4])}]
lassign [centre_of $heads] root_x root_y
set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set steps [expr {int(ceil($length / [ord::microns_to_dbu $::env(KD_TRUNK_STEP)])) + 1}]
set net $clock_net
set ::kd_trunk_nets {}
for {set step 0} {$step < $steps} {incr step} {
  set along [expr {$length * $step / double($steps - 1)}]
  set rise [expr {abs($root_y - $pin_y)}]
  if {$along <= $rise} {
    set x $pin_x
    set y [expr {$pin_y + ($root_y > $pin_y ? 1 : -1) * $along}]
  } else {
    set x [expr {$pin_x + ($root_x > $pin_x ? 1 : -1) * ($along - $rise)}]
    set y $root_y
  }
  lassign [add_buffer $::kd_trunk_master clktrunk_$step $net $x $y] inst net
  lappend ::kd_trunk_nets $net
}
set ::kd_taps {}
set tap_count [tcl::mathop::* {*}$::env(KD_TRUNK_SPLITS)]
build_trunk [tap_groups $heads $tap_count $::env(KD_TAP_HEADS)] $::env(KD_TRUNK_SPLITS) $net clktap
global_connect

set tap_loads [lmap tap $::kd_taps {lindex $tap 1}]
puts [format "Clock trunk: %d stages from the pin to the split, splits {%s}, %d taps driving %d to %d heads" \
  $steps $::env(KD_TRUNK_SPLITS) [llength $::kd_taps] [tcl::mathfunc::min {*}$tap_loads] [tcl::mathfunc::max {*}$tap_loads]]
puts "Clock heads: $gate_count gates, $cluster_count ungated clusters, $sram_count SRAM heads"

# LOCAL TREES
# Only the nets below the gate and cluster heads go to the builder, with
# clk_servo, which keeps a tree of its own.
set ::kd_built_nets [concat [lmap net $built_nets {$net getName}] clk_servo]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $::kd_built_nets " "]}"
puts "Clock nets for the builder: [llength $::kd_built_nets]"

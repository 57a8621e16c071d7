set out $::env(VIEW_OUT)
set failures 0

proc check {name ok detail} {
  global failures
  puts [format "%s  %-16s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# PINS OF THE ABSTRACT
set file [open $out/kediri_dce.lef]
set matches [regexp -all -inline -line {^  PIN (\S+)$} [read $file]]
close $file
set lef_pins [lsort [lmap {line pin} $matches {set pin}]]

# MODELS
# Every corner loads on its own library name and must hold the block with
# exactly the abstract's pins and timing arcs from the clocks.
foreach corner {slow typ fast} {
  if {[catch {read_liberty $out/kediri_dce_$corner.lib} message]} {
    check liberty_$corner 0 $message
    continue
  }
  set library [sta::find_liberty kediri_dce_$corner]
  if {$library eq "NULL" || $library eq ""} {
    check liberty_$corner 0 "no library kediri_dce_$corner"
    continue
  }
  set cell [$library find_liberty_cell kediri_dce]
  if {$cell eq "NULL" || $cell eq ""} {
    check liberty_$corner 0 "no cell kediri_dce"
    continue
  }
  set pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend pins [[$members next] name]
      }
      $members finish
    } else {
      lappend pins [$port name]
    }
  }
  $ports finish
  set pins [lsort $pins]
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  set clocked [expr {[dict exists $roles setup] && [dict exists $roles hold] && [dict exists $roles "Reg Clk to Q"]}]
  set missing [lmap pin $lef_pins {expr {$pin in $pins ? [continue] : $pin}}]
  set extra [lmap pin $pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
  check liberty_$corner [expr {$clocked && [llength $missing] == 0 && [llength $extra] == 0}] \
    "[llength $pins] pins, [llength $missing] missing and [llength $extra] extra against the abstract, arcs $roles"
}

puts "view_check_liberty: $failures failed"
if {$failures > 0} {
  exit 1
}

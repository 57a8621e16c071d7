set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set basis $::env(VIEW_CHECK_BASIS)
set figures_file $out/logs/signoff_timing_$corner.txt

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# PARASITICS
# Sign-off's basis is the final extraction with capacitance times 1.12 at
# the slow corner and 0.88 at the fast one. The view is its SPEF file.
if {$basis eq "signoff"} {
  set spef $out/logs/signoff_$corner.spef
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  exec python3 $::env(DESIGN_DIR)/../scripts/scale_spef.py [file rootname $::env(VIEW_ODB)].spef $spef $factor
} else {
  set spef $out/kediri_dce_$corner.spef
}
read_spef $spef

set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_TIMING_SDC)

# PORT REGISTERS
# The flops that drive the host and egress outputs and take their inputs.
set port_flops {}
set outputs [get_ports {host_* fmt_*} -filter "direction == output"]
set inputs [get_ports {host_* fmt_*} -filter "direction == input"]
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

# CLOCK ARRIVAL
# The late arrival of the clock's rising edge at each port register's clock
# pin, in ns.
set values {}
foreach flop [dict keys $port_flops] {
  foreach pin [get_pins -of_objects [get_cells $flop]] {
    if {[get_property $pin is_register_clock]} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
}
if {[llength $values] == 0} {
  puts [format "FAIL  %-16s no port register clock pin found with %s" timing_$corner [file tail $spef]]
  exit 1
}
set figures [list [llength $values] [tcl::mathfunc::min {*}$values] \
  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
set summary [format "%d flops, %.4f min, %.4f mean, %.4f max ns" {*}$figures]
puts "$corner with [file tail $spef]: $summary"

# COMPARISON
# The first run writes the figures of sign-off's parasitics, the second
# compares the view's with them. 1 ps apart is a miss.
if {$basis eq "signoff"} {
  set file [open $figures_file w]
  puts $file $figures
  close $file
  exit 0
}
set file [open $figures_file]
set reference [string trim [read $file]]
close $file
set worst 0.0
foreach value [lrange $figures 1 end] expected [lrange $reference 1 end] {
  set worst [expr {max($worst, abs($value - $expected))}]
}
set ok [expr {[lindex $figures 0] == [lindex $reference 0] && $worst < 0.001}]
puts [format "%s  %-16s port register clock arrival %s against sign-off's %s, %.1f ps apart" \
  [expr {$ok ? "pass" : "FAIL"}] timing_$corner $summary \
  [format "%.4f to %.4f ns" [lindex $reference 1] [lindex $reference 3]] [expr {$worst * 1000}]]
if {!$ok} {
  exit 1
}

set out $::env(VIEW_OUT)
set mode $::env(VIEW_MODE)

# The netlist and the mode's written constraints as an integrator reads them.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $out/kediri_dce.v
link_design kediri_dce
set sdc $out/kediri_dce_$mode.sdc
sta::redirect_string_begin
set failed [catch {
  read_sdc $sdc
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
} message]
set issues [sta::redirect_string_end]
if {$failed} {
  append issues $message\n
}

# A port without input delay or an endpoint without a clock passes only where
# a path delay times it, as the reset ports are timed.
proc timed {kind name} {
  if {$kind eq "input"} {
    set paths [find_timing_paths -from [get_ports $name] -path_delay max]
  } else {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports $name]
    }
    set paths [find_timing_paths -to $object -path_delay max]
  }
  return [expr {[llength $paths] > 0}]
}

set kind ""
set untimed {}
foreach line [split $issues \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && $kind in {input endpoint}} {
    if {[timed $kind $name]} {
      puts "info  $line is timed by a path delay"
    } else {
      puts $line
      lappend untimed $name
    }
  } elseif {[string match "*missing set_input_delay*" $line]} {
    set kind input
  } elseif {[string match "*unconstrained endpoint*" $line]} {
    set kind endpoint
  } elseif {[string trim $line] ne ""} {
    set kind other
    puts $line
    lappend untimed $line
  }
}
if {[llength $untimed] > 0} {
  puts [format "FAIL  %-16s %d untimed ports, endpoints or reader warnings on the netlist" sdc_$mode [llength $untimed]]
  exit 1
}
puts [format "pass  %-16s read on the netlist, every port and endpoint timed" sdc_$mode]

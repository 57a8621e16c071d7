yosys -import

set level [lindex $argv 0]
set unit [lindex $argv 1]
set wrapper ${unit}_fsm

set cell_libs {}
set macro_libs {}
foreach lib $::env(LIB_FILES) {
  if {[string match sg13g2_stdcell* [file tail $lib]]} {
    lappend cell_libs $lib
  } else {
    lappend macro_libs $lib
  }
}

proc pattern {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

proc objects {args} {
  return [tee -q -s result.string select -list {*}$args]
}

proc leaf {object} {
  return [join [lrange [split $object /] 1 end] /]
}

# STATE REGISTERS
# Every register marked for no fsm extraction, with its width from the flops
# of the elaborated RTL.
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}
read_slang --keep-hierarchy --top $unit {*}$::env(FSM_SOURCES)
hierarchy -check -top $unit
procs
flatten

set registers {}
foreach wire [objects $unit/w:* a:fsm_encoding=none %i] {
  lappend registers [leaf $wire]
}
if {[llength $registers] == 0} {
  error "$unit has no state register"
}

set widths {}
foreach register $registers {
  set width 0
  foreach flop [objects $unit/w:[pattern $register] %ci1:+\[Q\] c:* %i] {
    incr width [rtlil::get_param -uint $unit [leaf $flop] WIDTH]
  }
  if {$width == 0 || $width > 8} {
    error "$unit has no state register $register of 1 to 8 bits"
  }
  dict set widths $register $width
}

# STATE BITS AT THE LEVEL
# In the netlist every bit must be the Q pin of a library flop that still
# carries the register's name.
set state_bits {}

if {$level eq "rtl"} {
  dict for {register width} $widths {
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
      lappend bits "$register\[$i\]"
    }
    dict set state_bits $register $bits
  }
} elseif {$level eq "netlist"} {
  design -reset
  foreach lib $cell_libs {
    read_liberty -lib $lib
    read_liberty -overwrite -ignore_miss_func $lib
  }
  foreach lib $macro_libs {
    read_liberty -lib $lib
  }
  read_verilog $::env(FSM_NETLIST)
  hierarchy -check -top $unit
  splitnets -ports

  dict for {register width} $widths {
    set named [objects $unit/c:[pattern $register]\\\[* $unit/c:[pattern $register]\$* %u t:sg13g2_*df* %i]
    if {[llength $named] != $width} {
      error "$unit netlist has [llength $named] flops named after $register of $width bits"
    }

    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
      if {$width == 1} {
        set name "[pattern $register]\$*"
      } else {
        set name "[pattern $register]\\\[$i\\\]\$*"
      }
      set flops [objects $unit/c:$name t:sg13g2_*df* %i]
      if {[llength $flops] != 1} {
        error "$unit netlist has [llength $flops] flops for bit $i of $register"
      }
      set nets [objects $unit/c:[pattern [leaf [lindex $flops 0]]] %co:+\[Q\] w:* %i]
      if {[llength $nets] != 1} {
        error "$unit netlist has no net on the Q pin of [leaf [lindex $flops 0]]"
      }
      lappend bits [leaf [lindex $nets 0]]
      puts "State bit $register\[$i\] is flop [leaf [lindex $flops 0]]"
    }
    dict set state_bits $register $bits
  }
} else {
  error "unknown level $level"
}
setattr -unset init

# STATE PORTS
# Each register leaves the unit zero-extended to eight bits on a port named
# after it, which the wrapper connects to a property named after it too.
set ports {}
yosys cd $unit
dict for {register bits} $state_bits {
  set machine [string trim [regsub -all {[^A-Za-z0-9]+} $register _] _]
  set port fsm_$machine
  set padding [expr {8 - [llength $bits]}]
  add -output $port 8
  if {$padding > 0} {
    connect -set $port [join [concat "${padding}'b[string repeat 0 $padding]" $bits] ,]
  } else {
    connect -set $port [join $bits ,]
  }
  dict set ports $machine $port
  puts "State register $machine is exposed at level $level"
}
yosys cd ..

# Clock gates pass the clock. Every register starts from any value, so the
# timing of gated registers adds nothing, and a state register behind a gate
# is checked with the gate open.
flatten
techmap -map clock_gate_open.v
cutpoint -blackbox

# WRAPPER
read_verilog -formal -sv fsm_return.sv $wrapper.sv
hierarchy -check -top $wrapper
procs

dict for {machine port} $ports {
  set driven [objects $wrapper/c:unit %co:+\[$port\] w:* %i]
  set checked [objects $wrapper/c:$machine t:*fsm_return* %i %ci:+\[state\] w:* %i]
  if {[llength $driven] != 1 || $driven ne $checked} {
    error "$wrapper has no property $machine on $port"
  }
}

flatten
setundef -undriven -anyseq
prep -top $wrapper

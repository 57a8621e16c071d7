yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# LIBRARIES AND SOURCES
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $top

# COARSE
# Without the fsm pass, state registers keep the codes that the RTL gives them
# and unused codes still return to idle.
synth -top $top -flatten -nofsm -run :fine
set state_widths {}
foreach wire [tee -q -s result.string select -list w:* a:fsm_encoding=none %i] {
  set pattern [string map {[ \\[ ] \\]} $wire]
  foreach cell [tee -q -s result.string select -list $pattern %ci1:+\[Q\] c:* %i] {
    set name [lindex [split $wire /] 1]
    dict incr state_widths $name [rtlil::get_param -uint $top [lindex [split $cell /] 1] WIDTH]
  }
}

# FINE
synth -top $top -flatten -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
chformal -remove
delete t:\$print
opt -purge

# FLOP NAMES
splitnets
yosys rename -wire t:\$_*FF*
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# STATE REGISTERS
# Every bit of every state register must survive with its own name.
set flops [tee -q -s result.string select -list t:sg13g2_*df* t:sg13g2_sdf*]
dict for {name width} $state_widths {
  set found 0
  foreach flop $flops {
    set flop [lindex [split $flop /] 1]
    if {[string first "$name\[" $flop] == 0 || [string first "$name\$" $flop] == 0} {
      incr found
    }
  }
  if {$found != $width} {
    error "state register $name has $found flops for $width bits"
  }
  puts "State register $name keeps its $width bits"
}

# GATES
setundef -zero
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

# The area script still maps for delay against the clock period.
set abc_script [expr {$::env(ABC_AREA) ? "abc_area.script" : "abc_speed.script"}]
abc -script $::env(SCRIPTS_DIR)/$abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -nohex -nodec $results/1_2_yosys.v

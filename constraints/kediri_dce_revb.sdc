set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 40.0
  set servo_period 40.0
} else {
  set core_period 8.333
  set servo_period 20.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_servo -period $servo_period [get_ports clk_servo]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
if {$mode eq "shift"} {
  # Shift holds test_mode and scan_en high, and the tester keeps both resets
  # released, so the reset bypass of test mode stays quiet.
  set_case_analysis 1 [get_ports {test_mode scan_en rst_core_n rst_servo_n}]
} elseif {[info exists ::env(SCAN_ENABLE_FREE)]} {
  # The flow leaves scan_en free, so that hold repair also sees the scan
  # paths between neighbouring flops.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Functional use keeps test mode and scan shift off.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# PORT BUDGETS
# Shift gives every port a quarter of its 40 ns period. Revision B gives the
# host and egress links 4.2 ns in func, and the scan ports keep 3.3 ns there.
set core_outside [at_mean_arrival clk_core]
set servo_outside [at_mean_arrival clk_servo]
if {$mode eq "shift"} {
  set core_budget 10.0
  set link_budget 10.0
  set servo_budget 10.0
} else {
  set core_budget 3.3
  set link_budget 4.2
  set servo_budget 9.0
}

# HOST STREAM, WEST
set host_inputs [get_ports {host_tvalid host_tdata[*] host_tkeep[*] host_tlast host_ttype[*]}]
set host_outputs [get_ports {host_tready host_link_up}]
set_input_delay {*}$core_outside -max $link_budget $host_inputs
set_input_delay {*}$core_outside -min 0.0 $host_inputs
set_output_delay {*}$core_outside -max $link_budget $host_outputs
set_output_delay {*}$core_outside -min 0.0 $host_outputs

# EGRESS AND CREDITS, EAST
set fmt_inputs [get_ports fmt_credit]
set fmt_outputs [get_ports {fmt_tvalid fmt_tdata[*] fmt_tkeep[*] fmt_tlast fmt_ttype[*] fmt_tsegment fmt_link_up}]
set_input_delay {*}$core_outside -max $link_budget $fmt_inputs
set_input_delay {*}$core_outside -min 0.0 $fmt_inputs
set_output_delay {*}$core_outside -max $link_budget $fmt_outputs
set_output_delay {*}$core_outside -min 0.0 $fmt_outputs

# SERVO, NORTH
set servo_outputs [get_ports {servo_speed_step[*] servo_status[*]}]
set_output_delay {*}$servo_outside -max $servo_budget $servo_outputs
set_output_delay {*}$servo_outside -min 0.0 $servo_outputs

# SCAN, SOUTH
# Chains 0 to 6 shift on clk_core and chain 7 on clk_servo.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set servo_scan_input [get_ports {scan_in[7]}]
set servo_scan_output [get_ports {scan_out[7]}]
set_input_delay {*}$core_outside -max $core_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$servo_outside -max $servo_budget $servo_scan_input
set_input_delay {*}$servo_outside -min 0.0 $servo_scan_input
set_output_delay {*}$servo_outside -max $servo_budget $servo_scan_output
set_output_delay {*}$servo_outside -min 0.0 $servo_scan_output

# RESETS
if {$mode ne "shift"} {
  # Each reset port is sampled by the first flop of its own two-flop
  # synchronizer at any time, so it is bounded like a crossing and has no hold.
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_servo_n}]
  set_false_path -hold -from [get_ports {rst_core_n rst_servo_n}]
}

# CROSSINGS
# The clocks are asynchronous, and only clk_core sends to clk_servo. Every
# crossing ends in a two-flop synchronizer, the speed step in Gray code, so
# each path is bounded and has no hold.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_servo]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_servo]

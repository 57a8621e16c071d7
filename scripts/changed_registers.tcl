yosys -import

# NETLISTS
# The clock gate's latch has no function that read_liberty takes in. Both
# netlists use it alike, so it counts as an enable here.
set model [file join $::env(CHANGED_WORK) clock_gate.v]
set file [open $model w]
puts $file "module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);"
puts $file "  assign GCLK = CLK & (GATE | SCE);"
puts $file "endmodule"
close $file

read_liberty -ignore_miss_func $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(CHANGED_MACROS) {
  read_liberty -lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $model
read_verilog $::env(CHANGED_BEFORE)
yosys rename $::env(CHANGED_TOP) before
read_verilog $::env(CHANGED_AFTER)
yosys rename $::env(CHANGED_TOP) after

# Only names from the RTL pair up: ABC's numbered nets and cells are hidden
# before the cells are flattened.
yosys rename -hide before/w:_*_ after/w:_*_ before/c:_*_ after/c:_*_
flatten before after
opt_clean
async2sync

# PAIRS
# A pair left unproven after one cycle is a register whose next state, or a
# named net whose function, the change may have altered.
equiv_make before after pairs
equiv_simple -seq 1 pairs
tee -o $::env(CHANGED_REPORT) equiv_status pairs

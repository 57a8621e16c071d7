set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# PARASITICS
# The kit's extraction rules hold a single process corner. Capacitance is
# scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off
# scales it, before the model is written.
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/logs/extracted_$corner.spef
exec python3 $::env(DESIGN_DIR)/../scripts/scale_spef.py $out/logs/extracted_$corner.spef $out/kediri_dce_$corner.spef $factor
read_spef $out/kediri_dce_$corner.spef

# CONSTRAINTS
# Functional mode, with the tree built. The SDC is the derived one without
# driving cells, because the chip's own drivers time the ports.
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_TIMING_SDC)

# TIMING MODEL
write_timing_model -library_name kediri_dce_$corner -cell_name kediri_dce $out/kediri_dce_$corner.lib

# The writer leaves the semicolon off the cell's area line, which stricter
# Liberty readers refuse, so it is put back.
set file [open $out/kediri_dce_$corner.lib]
set text [read $file]
close $file
regsub -line {^(\s*area : [0-9.]+)\s*$} $text {\1;} text
set file [open $out/kediri_dce_$corner.lib w]
puts -nonewline $file $text
close $file

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# PARASITICS
# The kit's extraction rules hold a single process corner, so every corner
# gets the same extraction, without scaling.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/kediri_dce_$corner.spef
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

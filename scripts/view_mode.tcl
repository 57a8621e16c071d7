set mode $::env(VIEW_MODE)
set out $::env(VIEW_OUT)

# The port budgets refer to the register nearest the mean clock arrival at
# every corner, so the mode is read on the extracted layout at the flow's
# corners, as sign-off reads it.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/kediri_dce_$corner.spef
}

set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $out/kediri_dce_$mode.sdc

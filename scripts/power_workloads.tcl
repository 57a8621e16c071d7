foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_activity_annotation -report_unannotated > $::env(POWER_UNANNOTATED)

# POWER
report_power -digits 6

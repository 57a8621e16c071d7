source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set folder $::env(REVB_TIMING_DIR)
read_db $folder/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $folder/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(REVB_SDC_FILE)

set line "slack [format %-40s $folder]"
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {side name} {max setup min hold} {
    append line [format "  %s %s %7.3f" $name $corner [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
  }
}
puts $line
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

# TIMING AT THE SLOW CORNER
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap input fanout} -digits 3 > $reports/place_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/place_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area

# CONGESTION
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion -verbose

# PICTURE
gui::show "source $::env(DESIGN_DIR)/picture.tcl" false

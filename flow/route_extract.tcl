# The extractor reorders the wires of the database it reads, which the
# detailed router then rejects (DRT-1010), so it runs in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef

# Sign-off takes the kit's nominal rules times 1.12 at the slow corner and
# 0.88 at the fast one, and so does the repair.
set spef $::env(RESULTS_DIR)/5_2_route.spef
exec python3 $::env(DESIGN_DIR)/../scripts/scale_spef.py $spef $::env(RESULTS_DIR)/5_2_route_slow.spef 1.12
exec python3 $::env(DESIGN_DIR)/../scripts/scale_spef.py $spef $::env(RESULTS_DIR)/5_2_route_fast.spef 0.88

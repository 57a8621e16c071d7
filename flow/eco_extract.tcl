# EXTRACTION FOR THE LAST REPAIR
# The routed database before the last repair, extracted with the kit's rules
# as sign-off extracts it, and scaled to each corner: capacitance times 1.12
# at the slow corner, 1.0 at the typical one and 0.88 at the fast one. The
# extractor reorders the wires of the database that it reads, which the
# detailed router then rejects (DRT-1010), so it runs in a session of its
# own and the repair reads only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_route_pre_eco.odb 5_4_route_pre_eco.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
  exec python3 $::env(DESIGN_DIR)/../scripts/scale_spef.py $spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef $factor
}

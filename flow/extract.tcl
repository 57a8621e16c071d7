# Extraction of a routed database in a process of its own. The extractor
# reorders the wires of the database that it reads, which the detailed router
# then rejects (DRT-1010), so a repair session that routes again reads only
# the SPEF that this writes (eco_extract in flow/eco_lib.tcl).
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)

# Extraction of a routed database in a process of its own, for the Revision B
# ECO: the extractor reorders the wires of the database that it reads, which
# the detailed router then rejects (DRT-1010), so the ECO's own session only
# reads the SPEF that this writes.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)

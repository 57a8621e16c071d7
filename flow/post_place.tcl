# Buffers from repair and legalization join the supply nets.
global_connect

# SETUP REPAIR
# Setup is repaired at both corners before the tree, with ideal clocks, so
# that placement shows what the RTL allows. Hold waits for the tree.
source $::env(DESIGN_DIR)/estimates.tcl
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
global_connect

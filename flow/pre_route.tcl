# FILL
# Plain fill cells go in ahead of detailed routing, so that the router sees
# them. Decap cells are left out, since they break the kit's M1.b rule.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

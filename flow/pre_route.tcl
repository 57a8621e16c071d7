# SUPPLIES
# Fill goes in after detailed routing, in the flow's own fill step, so that
# the antenna repair after routing still finds room for its diodes. Decap
# cells are left out, since they break the kit's M1.b rule.
global_connect
check_placement

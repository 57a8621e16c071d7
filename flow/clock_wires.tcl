# The clock nets run on Metal4 and Metal5 only, so the tree is built and
# timed with the mean resistance and capacitance of those two layers until
# it is routed.
set_wire_rc -clock -resistance 6.58e-4 -capacitance 1.26e-4

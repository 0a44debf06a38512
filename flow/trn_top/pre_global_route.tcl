# The global-route step's repair leaves a fifth of the transition limit for
# the difference between its estimate and the routed wires: at the plain
# limit, the top's run 5 read 25 pins of 150 to 205 ps at SS on the step's
# own estimate after its repairs, on repeater chains that placement had
# built (runs/top_routed.rst, run 5).
set ::env(SLEW_MARGIN) 20

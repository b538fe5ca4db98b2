# Last repair on the swapped route (flow/route_fix.tcl), with a detailed route from its guides

# On by default. On the route of 2a9037e it left hold met at every corner (+8.0 ps at FF, against
# -2.8 ps), data slew misses at 13 against 52 and setup at -9.3 ps against -11.8 ps (run record
# *Last repair timed on estimates*), for about 2 h 40 min more in a run from scratch. Give
# CHE_ROUTE_FIX= on make's command line, in a build folder of its own (the stamps follow files,
# not command-line settings), to end on the swapped second route instead.
CHE_ROUTE_FIX ?= 1

# Slew and capacitance margin of the slew repair, in per cent of Liberty's limits
export CHE_FIX_SLEW_MARGIN = 10
# Setup and hold margins of the repair, in ps. The design is routed again from the same guides,
# so the wires near the changed nets differ from those that the repair was timed on.
export CHE_FIX_SETUP_MARGIN = 5
export CHE_FIX_HOLD_MARGIN = 8
# Rounds of setup and hold repair, each timed on the estimates of the nets that changed
export CHE_FIX_ROUNDS = 2

# Last repair on the swapped route (flow/route_fix.tcl), with a detailed route from its guides

# Off by default. On the route of a4ffed3 it met setup (+0.5 ps after the swaps, against -11.8 ps)
# and cut the data slew misses from 52 to 17, but the copies that its clock splits hung on the
# drivers' input nets lengthened those nets, whose parasitics the repair could not see before
# routing: registers behind them clocked up to 60 ps late, and hold at FF fell to -61.5 ps on 267
# endpoints (run record *Last repair on the swapped route*). Give CHE_ROUTE_FIX=1 on make's command
# line, in a build folder of its own (the stamps follow files, not command-line settings), to run it.
CHE_ROUTE_FIX ?=

# Slew and capacitance margin of the slew repair, in per cent of Liberty's limits
export CHE_FIX_SLEW_MARGIN = 10
# Setup and hold margins of the repair, in ps. The design is routed again from the same guides,
# so the wires near the changed nets differ from those that the repair was timed on.
export CHE_FIX_SETUP_MARGIN = 5
export CHE_FIX_HOLD_MARGIN = 8
# Rounds of setup and hold repair, each timed on the estimates of the nets that changed
export CHE_FIX_ROUNDS = 2

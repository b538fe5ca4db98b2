# Detailed-routing settings of che

# Detailed routing: the router stops after iteration CHE_DRT_ITERATIONS, counted from 0, or
# earlier once it has no violation left. On 12 threads an earlier route of this design took
# 1 h 46 min and 43 GB of the machine's 47 GB to the end of iteration 5, from 38,332 violations
# after iteration 0 to 7, and was still converging. The limit now leaves room to converge, and
# the router runs on CHE_DRT_THREADS threads, whose workers' memory then stays well inside the
# machine. The antenna rounds after the route (each a further route) are left out: the router's
# own antenna check found no violation there. Give CHE_DRT_ITERATIONS= (empty) on make's command
# line for the stock limit and the antenna rounds.
CHE_DRT_THREADS ?= 10
CHE_DRT_ITERATIONS ?= 20
ifneq ($(CHE_DRT_ITERATIONS),)
export DETAILED_ROUTE_END_ITERATION = $(CHE_DRT_ITERATIONS)
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
endif

# Repair of the router's last violations (flow/route_eco.tcl): the wires of the nets that they
# name are removed and routed again, for at most CHE_DRT_ECO_ROUNDS rounds. It is not part of
# the route stage: on this design's route its router ran over the whole die again (1,755
# violations after its first iteration, about 20 minutes, 40 GB) and was stopped before it ended, so
# it is not yet shown to clear them. make route-eco runs it on an existing route.
export CHE_DRT_ECO_ROUNDS = 1

# Detailed-routing settings of che

# Detailed routing: the router stops after iteration CHE_DRT_ITERATIONS, counted from 0, or
# earlier once it has no violation left. On 12 threads the route of e199684 took 1 h 46 min and
# 43 GB of the machine's 47 GB to the end of iteration 5 and was still converging. On 10 threads
# the route of dbb4ee9 took 1 h 45 min and 42 GB to iteration 20, and held 1 violation from
# iteration 8 on; the memory hardly follows the thread count, so nothing else of size may run
# beside the router. The antenna rounds after the route (each a further route) are left out: the
# router's own antenna check found no violation there. Give CHE_DRT_ITERATIONS= (empty) on
# make's command line for the stock limit and the antenna rounds.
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

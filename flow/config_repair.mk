# Repair on the extracted parasitics of the routed design (flow/route_repair_post.tcl)

# Clock nets are split above these slews at the slow corner, in ps. The register bound lies
# under the 60 ps that the clock pins may see at TT, since the router's wires came out slower
# than the tree builder's estimate. Branch nets (buffers only) are split only far beyond their
# design slew, since a copy there moves whole leaf groups in time.
export CHE_ECO_LEAF_SLEW_PS = 55
export CHE_ECO_BRANCH_SLEW_PS = 150
# Hold margin on the extracted parasitics, for both modes. With 5 ps the second route of the
# first trial left 7.4 ps of hold missing at FF.
export CHE_ECO_HOLD_MARGIN = 10
# Setup margin of the repair, for the second route's differences from the first
export CHE_ECO_SETUP_MARGIN = 20

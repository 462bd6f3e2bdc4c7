# Layout settings of rid_950mhz

# Setup is repaired once more on the global routes by threshold swaps alone (flow/route_repair.tcl)
export RID_ROUTE_VT_SWAP = 1

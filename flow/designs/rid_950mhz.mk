# Layout settings of rid_950mhz

# Setup is repaired once more on the global routes by threshold swaps alone (flow/route_repair.tcl)
export RID_ROUTE_VT_SWAP = 1

# Slew is repaired once more on the global routes, test_mode's nets included (flow/route_repair.tcl): routing took
# test_mode's branch to the switched clock gate's test enable to 0.366 ns at SS, over the 0.32 ns limit
export RID_ROUTE_SLEW_REPAIR = 1

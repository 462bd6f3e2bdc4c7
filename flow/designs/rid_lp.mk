# Layout settings of rid_lp

# Every register sits behind a clock gate: synthesis gates groups of up to 32 bits that share a load enable, and
# the clock tree hook puts the rest behind gates of the same cell and size that stay open.
export RID_GATE_CELL = ICGx2_ASAP7_75t_SL
export RID_GATE_BITS = 32

# Each tap drives its gates through stem and branch buffers, each branch at the centre of up to 12 gates. Each gate
# drives up to 16 registers within 30 um of width and height together; a larger group is split over copies of its
# gate.
export RID_BRANCH_GATES = 12
export RID_GROUP_FLOPS = 16
export RID_GROUP_SPAN = 30

# Slew is repaired once more on the global routes, test_mode's nets included (flow/route_repair.tcl)
export RID_ROUTE_SLEW_REPAIR = 1

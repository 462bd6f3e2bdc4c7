# Layout settings of rid_lp

# Every register sits behind a clock gate: synthesis gates groups of up to 32 bits that share a load enable, and
# the clock tree hook puts the rest behind gates of the same cell and size that stay open.
export RID_GATE_CELL = ICGx2_ASAP7_75t_SL
export RID_GATE_BITS = 32

# Each tap drives its gates through a level of branch buffers, each at the centre of up to 12 gates. Each gate
# drives up to 16 registers within 30 um of width and height together through one buffer; a larger group is split
# over copies of its gate.
export RID_BRANCH_GATES = 12
export RID_LEAF_FLOPS = 16
export RID_LEAF_SPAN = 30

# Repair leaves 10% of slew in hand. Routing raised the slew of test_mode's branch into the detector's SRAM enables
# to 0.328 ns at SS, over the 0.32 ns limit, in the first full pass.
export SLEW_MARGIN = 10

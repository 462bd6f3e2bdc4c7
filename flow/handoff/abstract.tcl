# Abstract and netlists of rid

read_db $::env(HANDOFF_ODB)

# Write the abstract
# The block's signals fill M1 to M7 and its grids fill M8 and M9 over the whole die, so each layer is blocked
# whole and only the pins stand out, the supply pins on M9 at their bump sites among them.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "handoff: abstract written to $::env(HANDOFF_LEF)"

# Write the netlists
# The layout is flat, so the power domains show only in the supply connections of the second netlist.
write_verilog $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
puts "handoff: netlists written to $::env(HANDOFF_NETLIST) and $::env(HANDOFF_PG_NETLIST)"

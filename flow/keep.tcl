# Cells that repair leaves alone in rid

source $::env(RID_FLOW_DIR)/domains.tcl

puts "rid: [rid_keep_cells 1] clamp and clock-gate cells kept from repair"

# Final report settings of rid

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves both at zero, and the drop analysis of the final report refuses a grid with
# straps on such layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Connect the filler cells to the rail of their region
source $::env(RID_FLOORPLAN_DIR)/floorplan.tcl
source $::env(RID_FLOW_DIR)/domains.tcl
rid_connect_supplies

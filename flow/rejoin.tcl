# Domains of added cells

source $::env(RID_FLOORPLAN_DIR)/floorplan.tcl
source $::env(RID_FLOW_DIR)/domains.tcl

rid_join_domains
rid_connect_supplies

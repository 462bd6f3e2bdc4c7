# Setup repair after placement of rid

# Repair setup at the slow corner before legalization
repair_timing_helper -setup

# Take the new cells into their domains
source $::env(RID_FLOW_DIR)/rejoin.tcl

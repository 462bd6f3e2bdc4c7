# Scan stitch of rid

source $::env(RID_FLOW_DIR)/domains.tcl

# Free the clamps for the stitch, which hands the switched chains' ends to their inputs
rid_keep_cells 0
source $::env(RID_FLOW_DIR)/scan_stitch.tcl
rid_keep_cells 1

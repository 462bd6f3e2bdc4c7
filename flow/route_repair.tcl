# Hold repair at global routing of rid

# Read the constraints again on the routed layers
# The placement estimate times every signal wire at 32 ohm per um, while the router takes the long nets from
# the input ports and to the SRAMs onto M4 to M7 at 12 to 20 ohm per um. Those nets come out faster than
# estimated, which took up to 30 ps of hold after the tree, so hold is repaired once more here.
set ::clock_tree_built 1
source $::env(RID_SDC_FILE)
estimate_parasitics -global_routing

# Repair the slew of test_mode's nets on the global routes where a design asks for it
# The constraints hold test_mode at 0, which hides its long nets from repair. In rid_lp routing took its branch into
# the detector's SRAM enables to 0.334 ns at SS, over the 0.32 ns limit.
if {[info exists ::env(RID_ROUTE_SLEW_REPAIR)]} {
  unset_case_analysis [get_ports test_mode]
  repair_design_helper
  set_case_analysis 0 [get_ports test_mode]
}

# Repair setup by threshold swaps alone where a design asks for it
# In rid_950mhz the repair after the tree can leave late paths in the lane partial products. A swap keeps each
# cell's footprint and place, so it adds no cell to a domain, and hold is repaired after it.
if {[info exists ::env(RID_ROUTE_VT_SWAP)]} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -verbose
}

# Repair hold at both corners with the same margins as after the tree
source $::env(RID_FLOW_DIR)/hold_pins.tcl
set hold_pins [rid_hold_pins]
set_clock_uncertainty -hold [expr {8 + 15}] $hold_pins
repair_timing_helper -hold
unset_clock_uncertainty -hold $hold_pins

# Take the new cells into their domains, legalize and route what moved
source $::env(RID_FLOW_DIR)/rejoin.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

# Report hold at the fast corner on the global routes
set report $::env(REPORTS_DIR)/5_1_hold.rpt
report_worst_slack -min -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -corner fast -path_delay min -digits 1 >> $report
puts "rid: hold on the global routes in $report"

# Timing repair after the clock tree of rid

# Read the constraints again with the tree built
# Port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(RID_SDC_FILE)
estimate_parasitics -placement

# Repair slew and load first
# The clock gate now stands at the centre of the switched region, so its enable and test inputs come from
# far away. test_mode is held at 0 by the constraints, which hides its long wire from repair, so the hold
# is lifted for this step.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# Ask more hold where routing takes most from the estimate
# Routing took up to 25 ps of hold from the placed estimate at the SRAM inputs and at the registers behind
# the input ports, and under 10 ps elsewhere, so these endpoints get 15 ps of extra hold uncertainty in the
# flow alone.
source $::env(RID_FLOW_DIR)/hold_pins.tcl
set hold_pins [rid_hold_pins]
set_clock_uncertainty -hold [expr {8 + 15}] $hold_pins

# Repair setup and hold at both corners, then drop the extra hold so that the stage's constraints are
# the project's own again
repair_timing_helper
unset_clock_uncertainty -hold $hold_pins

# Take the new cells into their domains and legalize
source $::env(RID_FLOW_DIR)/rejoin.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing with the tree, setup at the slow corner and hold at the fast one
set report $::env(REPORTS_DIR)/4_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach clock {clk_core hclk} {
  report_checks -corner slow -path_delay max -path_group $clock -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 1 >> $report
  report_checks -corner slow -path_delay max -path_group $clock -fields {slew cap fanout} -digits 1 >> $report
  report_checks -corner fast -path_delay min -path_group $clock -group_path_count 5 -format end -digits 1 >> $report
}
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
puts "rid: timing after the clock tree in $report"

# Reports after detailed placement of rid

# Check the grids with the cells in place
foreach name {VDD_AO VDD_RIM VSS} {
  check_power_grid -net $name
}

# Report setup at the slow corner, per clock
set report $::env(REPORTS_DIR)/3_5_timing_slow.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
foreach clock {clk_core hclk} {
  report_checks -corner slow -path_delay max -path_group $clock -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1 >> $report
  report_checks -corner slow -path_delay max -path_group $clock -fields {slew cap fanout} -digits 1 >> $report
}
report_checks -corner fast -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
puts "rid: timing at the slow corner in $report"

# Write the placed DEF
write_def $::env(RESULTS_DIR)/3_5_place_dp.def

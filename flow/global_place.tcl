# Checks after global placement of rid

# Refuse unconstrained endpoints
set report $::env(REPORTS_DIR)/3_3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
  puts $text
  error "rid: unconstrained endpoints, listed in $report"
}
puts "rid: every endpoint is constrained"

# Write the placed DEF for the early sign-off
write_def $::env(RESULTS_DIR)/3_3_place_gp.def

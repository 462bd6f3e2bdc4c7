# Checks after global placement of rid

# Take the buffers of timing-driven placement into their domains
source $::env(RID_FLOW_DIR)/rejoin.tcl

# Refuse unconstrained endpoints
# check_setup also lists the first stages of the reset and pwr_ack synchronizers, which a
# set_max_delay from an unclocked port bounds, so each listed pin is looked up once more.
set report $::env(REPORTS_DIR)/3_3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set file [open $report]
set listed [lrange [split [string trim [read $file]] "\n"] 1 end]
close $file
set open_ends {}
foreach name $listed {
  set name [string trim $name]
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
    lappend open_ends $name
  }
}
if {[llength $open_ends] > 0} {
  puts [join $open_ends "\n"]
  error "rid: [llength $open_ends] unconstrained endpoints, such as [lindex $open_ends 0]"
}
puts "rid: every endpoint is constrained ([llength $listed] bounded only by a path delay)"

# Write the placed DEF for the early sign-off
write_def $::env(RESULTS_DIR)/3_3_place_gp.def

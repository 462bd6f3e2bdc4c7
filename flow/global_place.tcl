# Checks after global placement of rid

# Buffer the ports that the flow's own port buffering left out
# It passes over a port whose net reaches a kept clamp or the clamp control (pwr_ack, smp_ready and the
# switched scan outputs), so these get their buffer here with the mark lifted. The clock ports get the
# root buffers of their trees instead.
source $::env(RID_FLOW_DIR)/domains.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
rid_keep_cells 0
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core hclk} || $net eq "NULL"} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $masters] == 1 && [string match BUF* [lindex $masters 0]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  set name [regsub -all {[][]} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
    -buffer_name port_buffer_$name -net_name port_$name
  incr buffered
}
rid_keep_cells 1
puts "rid: $buffered ports buffered beside the flow's port buffering"

# Add the spare cells of a design that has them
if {$::env(RID_SPARES)} {
  source $::env(RID_FLOW_DIR)/spares.tcl
}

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

# Placed timing of rid in one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RID_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set mode [file rootname [file tail $::env(RID_MODE_SDC)]]
set report $::env(REPORTS_DIR)/3_timing_$mode.rpt

# Sum the misses of one clock, or of every path
proc rid_group_slack {group delay corner} {
  set worst ""
  set total 0.0
  set count 0
  set filter [expr {$group eq "all" ? {} : [list -path_group $group]}]
  foreach path [find_timing_paths {*}$filter -path_delay $delay -corner $corner \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst $total $count]
}

# Summarize setup at the slow corner and hold at the fast one
set file [open $report w]
puts $file [format "%-8s %-6s %-9s %10s %12s %8s" mode check group worst_ps tns_ps missed]
foreach {check delay corner} {setup max slow hold min fast} {
  foreach group {clk_core hclk all} {
    lassign [rid_group_slack $group $delay $corner] worst total count
    set line [format "%-8s %-6s %-9s %10.1f %12.1f %8d" $mode $check $group $worst $total $count]
    puts $file $line
    puts "rid: $line"
  }
}

# Show the worst paths of each clock
foreach clock {clk_core hclk} {
  puts $file ""
  report_checks -corner slow -path_delay max -path_group $clock -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
}
close $file
puts "rid: $mode timing in $report"

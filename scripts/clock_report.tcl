# clk_core insertion delay and skew

set corner $::env(CLOCK_CORNER)
set insertion_limit 350.0
set skew_limit 80.0
puts "clock: corner $corner, limits $insertion_limit ps insertion and $skew_limit ps skew"

# Read the kit and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

# Time the built tree without derates
# The figures are the corner's own latencies, so the OCV derates of the constraints are taken off again. They count
# from the ideal clock edge and include the driving cell that the constraints put on the clk_core port.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# Collect every clk_core sink
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  lappend sinks $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq "clk_core" && [get_property $pin name] eq "CLK"} {
        lappend sinks $pin
      }
    }
  }
}
if {[llength $sinks] == 0} {
  puts "clock: no clk_core sinks found"
  puts "CLOCK FAIL"
  exit 1
}

# Measure each sink's arrival
set table [open $::env(CLOCK_TABLE) w]
puts $table "sink\tcell\tlatest_ps\tearliest_ps"
set counts [dict create flop 0 gate 0 sram 0]
set latest {}
set earliest {}
set gates {}
set unclocked 0
foreach pin $sinks {
  set cell [get_property [get_property $pin instance] ref_name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
    incr unclocked
    puts "clock: [get_full_name $pin] has no clk_core arrival"
    continue
  }
  switch -glob $cell {
    ICG* {dict incr counts gate}
    fakeram* {dict incr counts sram}
    default {dict incr counts flop}
  }
  lappend latest [list $late [get_full_name $pin]]

  # Keep clock gates out of the skew
  # A gate's clock pin feeds its own subtree, so it always arrives ahead of the leaves below it.
  if {[string match ICG* $cell]} {
    lappend gates [list $late [get_full_name $pin]]
  } else {
    lappend earliest [list $early [get_full_name $pin]]
  }
  puts $table "[get_full_name $pin]\t$cell\t[format %.1f $late]\t[format %.1f $early]"
}
close $table
set latest [lsort -real -decreasing -index 0 $latest]
set earliest [lsort -real -increasing -index 0 $earliest]

# Report against the limits
puts "clock: [dict get $counts flop] flops, [dict get $counts gate] clock gates, [dict get $counts sram] SRAM clock pins"
foreach entry [lrange $latest 0 2] {
  puts [format "clock: latest   %6.1f ps  %s" {*}$entry]
}
foreach entry [lrange $earliest 0 2] {
  puts [format "clock: earliest %6.1f ps  %s" {*}$entry]
}
foreach entry [lsort -real -index 0 $gates] {
  puts [format "clock: gate     %6.1f ps  %s" {*}$entry]
}
set insertion [lindex $latest 0 0]
set skew [expr {$insertion - [lindex $earliest 0 0]}]
puts [format "clock: %s insertion delay %.1f ps, skew %.1f ps over flops and SRAMs" $corner $insertion $skew]
if {$unclocked == 0 && $insertion <= $insertion_limit && $skew <= $skew_limit} {
  puts "CLOCK PASS"
} else {
  puts "CLOCK FAIL"
  exit 1
}

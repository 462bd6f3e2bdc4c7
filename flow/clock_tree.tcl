# Clock tree of rid

source $::env(RID_FLOORPLAN_DIR)/floorplan.tcl
source $::env(RID_FLOW_DIR)/domains.tcl

set ::rid_block [ord::get_db_block]
set ::rid_dbu [$::rid_block getDbUnitsPerMicron]
set ::rid_trunk_cell $::env(RID_CLOCK_TRUNK_CELL)

# Time clock wires as upper metal
# The platform estimates every clock wire at about 51 ohm per um. The trunks and the upper levels of the
# trees route on M6 and M7, and the leaves on the lower layers, so M5 stands for the mix.
set_wire_rc -clock -layer M5
create_ndr -name clk_trunk -width *2 -spacing *2

# Place of a pin in microns
proc rid_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::rid_dbu)}] [expr {$y / double($::rid_dbu)}]]
}

# Centre of a set of pins
proc rid_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [rid_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Move a point out of the SRAMs and their halos, to the nearest side
proc rid_clear {x y} {
  foreach inst [$::rid_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($::rid_dbu) - $::rid_halo - 0.5}]
    set y0 [expr {[$box yMin] / double($::rid_dbu) - $::rid_halo - 0.5}]
    set x1 [expr {[$box xMax] / double($::rid_dbu) + $::rid_halo + 0.5}]
    set y1 [expr {[$box yMax] / double($::rid_dbu) + $::rid_halo + 0.5}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                   [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Loads of a net, by pin
proc rid_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Buffer a set of loads from a point and return the new cell
# The new net is routed at double width and spacing, as are the upper levels that the tree builder makes.
proc rid_buffer {name loads x y} {
  set pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set inst [insert_buffer -buffer_cell $::rid_trunk_cell -load_pins $pins -location [rid_clear $x $y] \
              -buffer_name $name -net_name $name -load_pins_on_diff_nets]
  set inst [$::rid_block findInst [get_full_name $inst]]
  assign_ndr -ndr clk_trunk -net [[[$inst findITerm Y] getNet] getName]
  return $inst
}

# Drive one pin through a chain of buffers, the first point nearest the source
# Returns the chain's cells in order from the source.
proc rid_chain {name load points} {
  set pin $load
  set cells {}
  for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
    set inst [rid_buffer ${name}_$index [list $pin] {*}[lindex $points $index]]
    set cells [linsert $cells 0 $inst]
    set pin [$inst findITerm A]
  }
  return $cells
}

# Spread a number of points evenly from one end to the other, both ends included
proc rid_spread {from to count} {
  lassign $from x0 y0
  lassign $to x1 y1
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {$count == 1 ? 0.0 : double($index) / ($count - 1)}]
    lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
  }
  return $points
}

# Mean clock arrival at a set of pins, in ps at the slow corner
proc rid_mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "rid: no clock arrival at [llength $iterms] sinks"
  }
  return [expr {$sum / $count}]
}

set gate [$::rid_block findInst u_rim/u_cg/u_icg]
if {$gate eq "NULL"} {
  error "rid: no switched clock gate u_rim/u_cg/u_icg"
}
set root_net [$::rid_block findNet clk_core]
set gated_net [[$gate findITerm GCLK] getNet]
set south_top [lindex $::rid_ao 0 3]
set east_x0 [lindex $::rid_ao 1 0]
set rim_y0 [lindex $::rid_rim 1]
set core_y0 [lindex $::rid_core 1]
set pin_box [[lindex [[$::rid_block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::rid_dbu}]

# Collect the sinks of both branches
# The clock gate and the clamps are kept from repair, so the mark is lifted while the tree is built.
rid_keep_cells 0

# Gated designs: the SRAM gates beside their macros, and every register behind a gate
# A register group then sits one gate stage below its tap, whether its gate is functional or stays open.
if {[info exists ::env(RID_GATE_CELL)]} {
  source $::env(RID_FLOW_DIR)/gated_tree.tcl
  rid_place_sram_gates
  set rim_enable [rid_open_enable u_rim/clk_open_enable]
  set ao_enable [rid_open_enable u_ao/clk_open_enable]
  rid_open_gates $gated_net $rim_enable
  rid_open_gates $root_net $ao_enable
  rid_open_gates [$::rid_block findNet hclk] $ao_enable
  rid_place_enable u_rim/clk_open_enable
  rid_place_enable u_ao/clk_open_enable
  rid_split_gates
}

set switched_sinks [rid_loads $gated_net]
set always_on_sinks {}
foreach iterm [rid_loads $root_net] {
  if {[$iterm getInst] ne $gate} {
    lappend always_on_sinks $iterm
  }
}
puts "rid: [llength $switched_sinks] switched and [llength $always_on_sinks] always-on clk_core sinks"

# Place the clock gate at the centre of its sinks
lassign [rid_clear {*}[rid_centre $switched_sinks]] gate_x gate_y
place_inst -name [$gate getName] -location [list $gate_x $gate_y]
puts [format "rid: clock gate at %.1f %.1f" $gate_x $gate_y]

# Split the switched sinks into quadrants around the gate, with a tap at the centre of each
set quadrants [dict create south_west {} south_east {} north_west {} north_east {}]
foreach iterm $switched_sinks {
  lassign [rid_point $iterm] x y
  dict lappend quadrants [expr {$y < $gate_y ? "south" : "north"}]_[expr {$x < $gate_x ? "west" : "east"}] $iterm
}
set taps {}
dict for {name sinks} $quadrants {
  lassign [rid_centre $sinks] x y
  lappend taps [rid_buffer clk_rim_tap_$name $sinks $x $y]
  puts [format "rid: switched tap %s at %.1f %.1f for %d sinks" $name $x $y [llength $sinks]]
}

# Drive the taps from one buffer beside the gate
# The kit gate has the smallest drive, so it sees one buffer and never the tap wires.
rid_buffer clk_rim_gate [lmap tap $taps {$tap findITerm A}] [expr {$gate_x + 1.0}] $gate_y

# Split the always-on sinks into the east strip and two halves of the south strip
set east {}
set south {}
foreach iterm $always_on_sinks {
  lassign [rid_point $iterm] x y
  if {$x >= $east_x0 - 1.0 && $y >= $south_top} {
    lappend east $iterm
  } else {
    lappend south [list $x $iterm]
  }
}
set south [lsort -real -index 0 $south]
set half [expr {[llength $south] / 2}]
set groups [dict create \
  south_west [lmap entry [lrange $south 0 [expr {$half - 1}]] {lindex $entry 1}] \
  south_east [lmap entry [lrange $south $half end] {lindex $entry 1}] \
  east $east]
set split_x 0.0
dict for {name sinks} $groups {
  lassign [rid_centre $sinks] x y
  lappend taps [rid_buffer clk_ao_tap_$name $sinks $x $y]
  set split_x [expr {$split_x + $x / 3.0}]
  puts [format "rid: always-on tap %s at %.1f %.1f for %d sinks" $name $x $y [llength $sinks]]
}

# Drive the always-on taps from one buffer in the south strip
set split_y [expr {($core_y0 + $south_top) / 2}]
set split [rid_buffer clk_ao_split [lmap tap [lrange $taps 4 end] {$tap findITerm A}] $split_x $split_y]

# Run the trunk from the switched region's edge above the clock pin to the gate
# Every trunk cell stands in the switched region, so it is powered from VDD_RIM.
# A buffer of the trunk drives up to 80 um of M6 and M7, which costs less than another stage.
set trunk_step 80.0
set entry [list $pin_x [expr {$rim_y0 + 1.5}]]
set driver [list [expr {$gate_x - 1.0}] $gate_y]
set length [expr {abs($gate_x - $pin_x) + abs($gate_y - $rim_y0)}]
set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
set trunk [rid_chain clk_rim_trunk [$gate findITerm CLK] [rid_spread $entry $driver $stages]]
puts "rid: trunk of $stages buffers over [format %.0f $length] um"

# Match the trunk and the gate on the always-on side
# The always-on branch runs along the south strip to its split buffer through one buffer more than the
# trunk has, which stands for the clock gate.
set delay [rid_chain clk_ao_delay [$split findITerm A] \
             [rid_spread [list [expr {$pin_x + 2.0}] $split_y] [list [expr {$split_x - 2.0}] $split_y] [expr {$stages + 1}]]]

# Put the root buffer beside the clock pin
set root [rid_buffer clk_core_root [rid_loads $root_net] $pin_x [expr {$core_y0 + 1.0}]]

# Build the trees below the taps, and hclk's own tree
set tap_nets [lmap tap $taps {[[$tap findITerm Y] getNet] getName}]
# A gated design builds the trees below its taps by structure, and the tree builder takes hclk alone
if {[info exists ::env(RID_GATE_CELL)]} {
  rid_branch_taps $taps
  rid_size_gates
  clock_tree_synthesis -clk_nets hclk -buf_list $::env(RID_CLOCK_CELLS) -max_skew $::env(RID_CLOCK_SKEW)
} else {
  clock_tree_synthesis -clk_nets [concat $tap_nets hclk] -buf_list $::env(RID_CLOCK_CELLS) \
    -max_skew $::env(RID_CLOCK_SKEW)
}
estimate_parasitics -placement

# Even out the two branches
# The earlier branch takes as many extra buffers as whole stages fit into the difference of the mean
# arrivals, beside the root for the always-on branch or at the head of the trunk for the switched one.
# Each round is measured again, since a buffer also loads the one before it.
set stage [expr {[rid_mean_arrival [list [[lindex $delay 1] findITerm A]]] - \
                 [rid_mean_arrival [list [[lindex $delay 0] findITerm A]]]}]
for {set round 0} {$round < 3} {incr round} {
  set difference [expr {[rid_mean_arrival $switched_sinks] - [rid_mean_arrival $always_on_sinks]}]
  set extra [expr {round($difference / $stage)}]
  puts [format "rid: switched sinks %.1f ps after the always-on ones, %d stages of %.1f ps" $difference $extra $stage]
  if {$extra == 0} {
    break
  }
  if {$extra > 0} {
    set head [lindex $delay 0]
    set name clk_ao_match_$round
  } else {
    set head [lindex $trunk 0]
    set name clk_rim_match_$round
  }
  lassign [rid_point [$head findITerm A]] x y
  set added [rid_chain $name [$head findITerm A] [rid_spread [list $pin_x $y] [list $x $y] [expr {abs($extra)}]]]
  if {$extra > 0} {
    set delay [concat $added $delay]
  } else {
    set trunk [concat $added $trunk]
  }
  estimate_parasitics -placement
}
set switched_mean [rid_mean_arrival $switched_sinks]
set always_on_mean [rid_mean_arrival $always_on_sinks]
puts [format "rid: mean clk_core arrival %.1f ps switched, %.1f ps always-on" $switched_mean $always_on_mean]

# Take the new cells into their domains
rid_join_domains
rid_connect_supplies
rid_keep_cells 1

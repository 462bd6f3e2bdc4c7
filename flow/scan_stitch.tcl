# Scan chain stitch

set block [ord::get_db_block]

# Trace a net back through buffers, inverters and clock gates
# Returns {port NAME}, {tie NET} with the net that the tie cell drives, or {cell NAME} where the trace stops.
proc scan_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master]} {
      return [list tie $net]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* $master]} {
      set inputs [list [$driver findITerm CLK]]
    }
    if {[llength $inputs] != 1} {
      return [list cell [$driver getName]]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Sort flops by clock and domain
set groups [dict create switched {} always_on {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_source [[$inst findITerm CLK] getNet]] kind clock
  set switched [string match u_rim/* [$inst getName]]
  if {$kind eq "port" && $clock eq "clk_core"} {
    dict lappend groups [expr {$switched ? "switched" : "always_on"}] $inst
  } elseif {$kind eq "port" && $clock eq "hclk" && !$switched} {
    dict lappend groups hclk $inst
  } else {
    utl::error FLW 811 "[$inst getName] is clocked from $kind $clock, which no chain takes."
  }
}

# Cut each group into chains of equal length, in slices from west to east
set chains {}
foreach {group first count} {switched 0 6 always_on 6 1 hclk 7 1} {
  set flops {}
  foreach inst [dict get $groups $group] {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    set from [expr {$total * $k / $count}]
    set to [expr {$total * ($k + 1) / $count - 1}]
    lappend chains [expr {$first + $k}] [lrange $flops $from $to]
  }
}

set report_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
set report [open [file join $report_dir scan_chains.txt] w]
foreach {chain flops} $chains {
  if {[llength $flops] == 0} {
    utl::error FLW 812 "Scan chain $chain has no flops."
  }

  # Order by nearest neighbour from the scan input pin
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set here_x [[$scan_in getBBox] xMin]
  set here_y [[$scan_in getBBox] yMin]
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $here_x) + abs([lindex $flop 2] - $here_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $flops $best] inst here_x here_y
    lappend order $inst
    set flops [lreplace $flops $best $best]
  }

  # Keep synchronizer stages off the chain end
  # A first stage there would drive scan_out directly, and the crossing check rejects a stage with a second load.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync* [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 813 "Scan chain $chain holds only synchronizer flops."
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # Connect each scan input to the previous output
  set previous [$scan_in getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $previous
    }
  }

  # Find the tied pin behind scan_out and give it the chain end
  set net [$scan_out getNet]
  set end_pin ""
  lassign [scan_source $net] kind tie_net
  if {$kind eq "tie" && $tie_net eq $net} {
    set end_pin $scan_out
  }
  while {$end_pin eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        lassign [scan_source [$input getNet]] kind tie_net
        if {$kind eq "tie" && $tie_net eq [$input getNet]} {
          set end_pin $input
        } elseif {$kind eq "tie"} {
          set next [$input getNet]
        }
      }
    }
    if {$end_pin eq "" && $next eq ""} {
      utl::error FLW 814 "scan_out\[$chain\] is not tied low behind its clamp or buffers."
    }
    set net $next
  }
  $end_pin disconnect
  $end_pin connect $previous

  puts $report "$chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  utl::info FLW 815 "Scan chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]."
}
close $report

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# Clock gates in the tree of rid_lp

set ::rid_gate_cell $::env(RID_GATE_CELL)
set ::rid_gate_bits $::env(RID_GATE_BITS)
set ::rid_branch_gates $::env(RID_BRANCH_GATES)
set ::rid_group_flops $::env(RID_GROUP_FLOPS)
set ::rid_group_span $::env(RID_GROUP_SPAN)
set ::rid_open_count 0

# Unit of a cell, the module path below the top or below u_rim
proc rid_unit {name} {
  if {[regexp {^(u_rim/[^/]+)/} $name -> unit] || [regexp {^(u_[^/]+)/} $name -> unit]} {
    return $unit
  }
  return ""
}

# Tell a register from a clock gate or a macro
proc rid_is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]}]
}

# Split located pins in halves across the longer side until no part holds more than the limit or spans more
# than the given width and height together, in um
proc rid_split {items limit {span 1e9}} {
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= 1 || ([llength $items] <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [rid_split [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [rid_split [lrange $sorted $half end] $limit $span]]
}

# Net of a port, by name
proc rid_port_net {name} {
  set bterm [$::rid_block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "rid: no net on port $name"
  }
  return [$bterm getNet]
}

# Move a clock gate of an SRAM next to the macro's clock pin, outside the halo
proc rid_place_sram_gates {} {
  set count 0
  foreach inst [$::rid_block getInsts] {
    if {![regexp {^(.*)/u_cg/u_icg$} [$inst getName] -> wrapper]} {
      continue
    }
    set macro [$::rid_block findInst $wrapper/u_macro]
    if {$macro eq "NULL"} {
      continue
    }
    lassign [rid_clear {*}[rid_point [$macro findITerm clk]]] x y
    place_inst -name [$inst getName] -location [list $x $y]
    puts [format "rid: SRAM clock gate %s at %.1f %.1f" [$inst getName] $x $y]
    incr count
  }
  if {$count != 8} {
    error "rid: $count SRAM clock gates found, 8 expected"
  }
}

# Put the registers that no gate holds behind gates that stay open
# Each unit's registers on the net are split by place into groups of up to the gate bits. The gate's enable is
# scan_en or its inverse and its test enable scan_en, so it is open in every mode while no timer sees a constant
# on it in the layout: a gate held open by a tie cell would leave its registers untimed in the layout's timer.
# With the inverse alone the enable was a constant 0 in shift, where sign-off's timer then stopped the clock.
proc rid_open_gates {net enable} {
  set scan_en [rid_port_net scan_en]
  set master [[ord::get_db] findMaster $::rid_gate_cell]
  set units [dict create]
  foreach iterm [rid_loads $net] {
    set inst [$iterm getInst]
    if {[rid_is_flop $inst]} {
      lassign [rid_point $iterm] x y
      dict lappend units [rid_unit [$inst getName]] [list $x $y $iterm]
    }
  }
  set gates {}
  dict for {unit items} $units {
    foreach group [rid_split $items $::rid_gate_bits] {
      set name [string trimleft $unit/clk_open_$::rid_open_count /]
      incr ::rid_open_count
      set gate [odb::dbInst_create $::rid_block $master $name]
      set output [odb::dbNet_create $::rid_block ${name}_gclk]
      $output setSigType CLOCK
      [$gate findITerm CLK] connect $net
      [$gate findITerm ENA] connect $enable
      [$gate findITerm SE] connect $scan_en
      [$gate findITerm GCLK] connect $output
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $output
      }
      lassign [rid_clear {*}[rid_centre [lmap item $group {lindex $item 2}]]] x y
      place_inst -name $name -location [list $x $y]
      lappend gates $gate
    }
  }
  puts "rid: [llength $gates] open clock gates on [$net getName]"
  return $gates
}

# Drive the enable of the open gates with scan_en or its inverse, by cells of the gates' domain
proc rid_open_enable {name} {
  set scan_en [rid_port_net scan_en]
  set inverter [odb::dbInst_create $::rid_block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] ${name}_inverter]
  set inverse [odb::dbNet_create $::rid_block ${name}_inverse]
  [$inverter findITerm A] connect $scan_en
  [$inverter findITerm Y] connect $inverse
  set gate [odb::dbInst_create $::rid_block [[ord::get_db] findMaster OR2x2_ASAP7_75t_R] ${name}_or]
  set net [odb::dbNet_create $::rid_block $name]
  [$gate findITerm A] connect $scan_en
  [$gate findITerm B] connect $inverse
  [$gate findITerm Y] connect $net
  return $net
}

# Place the enable's cells at the centre of its loads
proc rid_place_enable {name} {
  set gate [$::rid_block findInst ${name}_or]
  set loads [rid_loads [[$gate findITerm Y] getNet]]
  lassign [rid_clear {*}[rid_centre $loads]] x y
  place_inst -name ${name}_or -location [list $x $y]
  place_inst -name ${name}_inverter -location [list [expr {$x + 1.0}] $y]
}

# Output nets of every clock gate but the switched domain's own
proc rid_gated_nets {} {
  set nets {}
  foreach inst [$::rid_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ne "u_rim/u_cg/u_icg"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return $nets
}

# Split every register gate by place
# The registers of a gate are split into groups of up to the group size and span. The first group keeps the gate,
# and each other group gets a copy of it with the same enables, so that a bank spread over a unit does not hang
# long wires on one gate. Each gate then stands at the centre of its group.
proc rid_split_gates {} {
  set copies 0
  foreach net [rid_gated_nets] {
    set gate [[$net getFirstOutput] getInst]
    if {[regexp {/u_cg/u_icg$} [$gate getName]]} {
      continue
    }
    set items {}
    foreach iterm [rid_loads $net] {
      lassign [rid_point $iterm] x y
      lappend items [list $x $y $iterm]
    }
    set index 0
    foreach group [rid_split $items $::rid_group_flops $::rid_group_span] {
      set loads [lmap item $group {lindex $item 2}]
      set target $gate
      if {$index > 0} {
        set name [$gate getName]_copy_$index
        set target [odb::dbInst_create $::rid_block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $::rid_block ${name}_gclk]
        $output setSigType CLOCK
        [$target findITerm GCLK] connect $output
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $output
        }
        incr copies
      }
      lassign [rid_clear {*}[rid_centre $loads]] x y
      place_inst -name [$target getName] -location [list $x $y]
      incr index
    }
  }
  puts "rid: [llength [rid_gated_nets]] register gates after $copies copies, each at the centre of its registers"
}

# Size every register gate for its registers
# A gate drives its group of registers directly, in the size that keeps its delay and slew
# about the same for every group, so every register sits the same two stages below its tap. A leaf buffer below
# each gate, as in the first pass, drew 4.3 mW of the peak interval's power. The tree builder is not run on these
# nets, since it gave groups of the same size one to four levels. The SRAM gates drive their macro's clock pin
# alone.
proc rid_size_gates {} {
  set sizes [dict create]
  foreach net [rid_gated_nets] {
    set gate [[$net getFirstOutput] getInst]
    if {[regexp {/u_cg/u_icg$} [$gate getName]]} {
      continue
    }
    set count [llength [rid_loads $net]]
    set drive [expr {$count <= 4 ? 2 : ($count <= 8 ? 3 : ($count <= 12 ? 4 : 5))}]
    set cell [regsub {ICGx[0-9]+_} $::rid_gate_cell "ICGx${drive}_"]
    if {[[$gate getMaster] getName] ne $cell} {
      $gate swapMaster [[ord::get_db] findMaster $cell]
    }
    dict incr sizes $cell
  }
  puts "rid: register gates by size: $sizes"
}

# Drive a set of located pins through buffers, one at the centre of each group of up to the limit
# A branch of more than six gates takes the stronger buffer, which kept the slew at twelve gates under 60 ps.
proc rid_buffer_groups {net items limit cell suffix} {
  set index 0
  foreach group [rid_split $items $limit] {
    set loads [lmap item $group {lindex $item 2}]
    if {$suffix eq "branch" && [llength $loads] > 6} {
      set cell BUFx12f_ASAP7_75t_SL
    }
    set pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    set name [$net getName]_${suffix}_$index
    insert_buffer -buffer_cell $cell -load_pins $pins -location [rid_clear {*}[rid_centre $loads]] \
      -buffer_name $name -net_name $name
    incr index
  }
  return $index
}

# Drive the gates of each tap through two levels of buffers
# The gates of a tap are split by place into groups of up to the branch size, each driven by a branch buffer at
# its centre, and each SRAM gate, which stands at its macro's pin away from the others, gets a branch of its own.
# The branches are split the same way into groups of up to six, each driven by a stem buffer. Every gate then sits
# the same three stages below its tap's net. The tree builder gave taps of a hundred gates spread over a quadrant
# up to 55 ps of skew, and one level of branches of 24 gates each gave 122 ps of slew at the gates.
proc rid_branch_taps {taps} {
  set branches 0
  set stems 0
  foreach tap $taps {
    set net [[$tap findITerm Y] getNet]
    set items {}
    set srams {}
    foreach iterm [rid_loads $net] {
      lassign [rid_point $iterm] x y
      if {[regexp {/u_cg/u_icg$} [[$iterm getInst] getName]]} {
        lappend srams [list $x $y $iterm]
      } else {
        lappend items [list $x $y $iterm]
      }
    }
    incr branches [rid_buffer_groups $net $items $::rid_branch_gates BUFx8_ASAP7_75t_SL branch]
    if {[llength $srams] > 0} {
      incr branches [rid_buffer_groups $net $srams 1 BUFx8_ASAP7_75t_SL sram_branch]
    }
    set items {}
    foreach iterm [rid_loads $net] {
      lassign [rid_point $iterm] x y
      lappend items [list $x $y $iterm]
    }
    incr stems [rid_buffer_groups $net $items 6 BUFx12f_ASAP7_75t_SL stem]
  }
  puts "rid: $stems stem and $branches branch buffers below [llength $taps] taps"
}

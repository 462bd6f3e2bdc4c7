# Spare cells of rid

source $::env(RID_FLOORPLAN_DIR)/floorplan.tcl
source $::env(RID_FLOW_DIR)/domains.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(RID_SPARE_REACH)
set group_cells $::env(RID_SPARE_CELLS)
set tie_master [[ord::get_db] findMaster $::env(RID_SPARE_TIE)]
if {$tie_master eq "NULL"} {
  error "rid: no tie cell $::env(RID_SPARE_TIE)"
}

# Choose rows and columns for a rectangle
# The fewest groups whose cell centres lie within the reach of every point of the rectangle.
proc rid_spare_grid {box reach} {
  lassign $box x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set rows 1} {$rows <= 64} {incr rows} {
    set half_y [expr {$height / (2.0 * $rows)}]
    if {$half_y >= $reach} {
      continue
    }
    set columns [expr {int(ceil($width / (2.0 * sqrt($reach * $reach - $half_y * $half_y)) - 1e-9))}]
    if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
      set best [list $rows $columns]
    }
  }
  return $best
}

# Keep-outs of the SRAMs
# Each SRAM with its halo and one micron more, so that a group lands on free rows.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set grow [expr {$::rid_halo + 1.0}]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $grow}] [expr {[$box yMin] / double($dbu) - $grow}] \
      [expr {[$box xMax] / double($dbu) + $grow}] [expr {[$box yMax] / double($dbu) + $grow}]]
  }
}

proc rid_in_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# Move a point off the SRAMs
# A grid point on an SRAM goes to the nearest edge of that SRAM's keep-out that lies in the region and on no
# other SRAM. The channels then hold the groups of the rows they cross.
proc rid_off_macros {x y region keepouts} {
  lassign $region rx0 ry0 rx1 ry1
  foreach keepout $keepouts {
    if {![rid_in_box $x $y $keepout]} {
      continue
    }
    lassign $keepout kx0 ky0 kx1 ky1
    set best ""
    foreach {cx cy} [list $kx0 $y $kx1 $y $x $ky0 $x $ky1] {
      if {$cx <= $rx0 + 1 || $cx >= $rx1 - 1 || $cy <= $ry0 + 1 || $cy >= $ry1 - 1} {
        continue
      }
      set blocked 0
      foreach other $keepouts {
        if {[rid_in_box $cx $cy $other]} {
          set blocked 1
        }
      }
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {!$blocked && ($best eq "" || $distance < [lindex $best 2])} {
        set best [list $cx $cy $distance]
      }
    }
    if {$best eq ""} {
      return ""
    }
    return [lrange $best 0 1]
  }
  return [list $x $y]
}

# Grid points of each region
# The switched rectangle is one grid. The always-on L is two: the south strip is row 0, and the east strip is
# column east of it, from row 1 up.
set south [lindex $::rid_ao 0]
set east [lindex $::rid_ao 1]
set points {}
lassign [rid_spare_grid $::rid_rim $reach] rows columns
lassign $::rid_rim x0 y0 x1 y1
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list rim $row $column $::rid_rim \
      [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
  }
}
lassign [rid_spare_grid $south $reach] rows south_columns
lassign $south x0 y0 x1 y1
for {set column 0} {$column < $south_columns} {incr column} {
  lappend points [list ao 0 $column $south \
    [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $south_columns}] [expr {($y0 + $y1) / 2.0}]]
}
lassign [rid_spare_grid [list [lindex $east 1] [lindex $east 0] [lindex $east 3] [lindex $east 2]] $reach] \
  columns east_rows
lassign $east x0 y0 x1 y1
for {set row 0} {$row < $east_rows} {incr row} {
  lappend points [list ao [expr {$row + 1}] $south_columns $east \
    [expr {($x0 + $x1) / 2.0}] [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $east_rows}]]
}

# Settle each point
# Two points that an SRAM pushes into one channel would crowd it, so the second is dropped when it lands within
# half the reach of a group already kept.
set sites {}
set dropped 0
foreach point $points {
  lassign $point region row column box x y
  set moved [rid_off_macros $x $y $box $keepouts]
  set crowded 0
  if {$moved ne ""} {
    lassign $moved x y
    foreach site $sites {
      if {[lindex $site 0] eq $region && hypot([lindex $site 3] - $x, [lindex $site 4] - $y) < $reach / 2.0} {
        set crowded 1
      }
    }
  }
  if {$moved eq "" || $crowded} {
    incr dropped
    continue
  }
  lappend sites [list $region $row $column $x $y]
}

# Place the groups
# Each group lies in one line centred on its point, for the legalizer to settle. Every input is tied to the
# group's own tie cell, outputs stay open, and gates and ties are kept from repair. Flops stay free, because
# the tree builder stops at a kept flop.
set rim_group [rid_rim_group]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]
set core_y [expr {round([lindex $::rid_core 1] * $dbu)}]
set created 0
set counts [dict create ao 0 rim 0]
foreach site $sites {
  lassign $site region row column x y
  set prefix spare_${region}_${row}_$column
  set masters [list $tie_master]
  foreach name $group_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "rid: no spare cell $name"
    }
    lappend masters $master
  }
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  set left [expr {round($x * $dbu - $width / 2.0)}]
  set left [expr {$left - $left % $site_width}]
  set bottom [expr {$core_y + int((round($y * $dbu) - $core_y) / $row_height) * $row_height}]
  set orient [expr {(($bottom - $core_y) / $row_height) % 2 ? "MX" : "R0"}]

  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  foreach master $masters {
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    incr left [$master getWidth]
    if {$region eq "rim"} {
      $rim_group addInst $inst
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$master getName] eq [$tie_master getName] && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    if {![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} {
      $inst setDoNotTouch 1
    }
    incr created
  }
  $tie_net setDoNotTouch 1
  dict incr counts $region
}
puts "rid: [dict get $counts rim] spare groups in the switched region and [dict get $counts ao] in the always-on L,\
  $created cells, $dropped grid points on SRAMs dropped"

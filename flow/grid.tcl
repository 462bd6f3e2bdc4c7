# Grid joints and bump feed points of rid

source $::env(RID_FLOORPLAN_DIR)/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half [expr {$::rid_bump_pad / 2.0}]

# Join the two VSS grids across the gap between the regions
# Each region has a grid of its own, so without these M9 joints VSS would be two nets on the die,
# joined only in the package. Both grids start their vertical straps from the same x at the same pitch of
# 5.4 um, so each switched VSS strap overlaps one in the south strip, and the joint takes the width that
# both share.
set vss [$block findNet VSS]
set m9 [[ord::get_db] getTech]
set m9 [$m9 findLayer M9]
set south_top [expr {round([lindex $::rid_ao 0 3] * $dbu)}]
set rim_bottom [[lindex [[$block findRegion RIM] getBoundaries] 0] yMin]
set below {}
set above {}
foreach swire [$vss getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
      continue
    }
    if {[$wire yMax] <= $south_top} {
      lappend below [list [$wire xMin] [$wire xMax] [$wire yMax]]
    } elseif {[$wire yMin] >= $rim_bottom} {
      lappend above [list [$wire xMin] [$wire xMax] [$wire yMin]]
    }
  }
}
set joint [odb::dbSWire_create $vss ROUTED]
set joints 0
foreach lower $below {
  lassign $lower low_x0 low_x1 top
  foreach upper $above {
    lassign $upper up_x0 up_x1 bottom
    set x0 [expr {max($low_x0, $up_x0)}]
    set x1 [expr {min($low_x1, $up_x1)}]
    if {$x1 > $x0} {
      odb::dbSBox_create $joint $m9 $x0 $top $x1 $bottom STRIPE
      incr joints
    }
  }
}
puts "rid: $joints M9 joints between the VSS grids"
if {$joints == 0} {
  error "rid: the VSS grids of the two regions share no strap"
}

# Collect the M9 straps of each supply
set straps [dict create]
foreach name {VDD_AO VDD_RIM VSS} {
  set net [$block findNet $name]
  dict set straps $name {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

# Make a supply pin on each strap of the bump's own net under its pad
set points [dict create VDD_AO {} VDD_RIM {} VSS {}]
set pad_index 0
foreach bump $::rid_bumps {
  lassign $bump name x y
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pad_x0 [expr {round(($x - $half) * $dbu)}]
  set pad_x1 [expr {round(($x + $half) * $dbu)}]
  set pad_y0 [expr {round(($y - $half) * $dbu)}]
  set pad_y1 [expr {round(($y + $half) * $dbu)}]
  set found 0
  foreach strap [dict get $straps $name] {
    lassign $strap x0 y0 x1 y1
    set box_x0 [expr {max($x0, $pad_x0)}]
    set box_x1 [expr {min($x1, $pad_x1)}]
    set box_y0 [expr {max($y0, $pad_y0)}]
    set box_y1 [expr {min($y1, $pad_y1)}]
    if {$box_x1 - $box_x0 < $x1 - $x0 || $box_y1 <= $box_y0} {
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m9 $box_x0 $box_y0 $box_x1 $box_y1
    $bpin setPlacementStatus FIRM
    set point_x [expr {($box_x0 + $box_x1) / 2.0 / $dbu}]
    set point_y [expr {($box_y0 + $box_y1) / 2.0 / $dbu}]
    dict lappend points $name [format {["M9", %.3f, %.3f]} $point_x $point_y]
    incr found
  }
  if {$found == 0} {
    error "rid: bump $name at $x $y covers no whole M9 strap of its net"
  }
  puts "rid: bump $name at $x $y gets $found pin shapes"
}

# Write the feed points for sign-off
set file [open $::env(RESULTS_DIR)/bumps.toml w]
puts $file "\[power\]"
dict for {name list} $points {
  puts $file "sources.$name = \[[join $list {, }]\]"
}
close $file
puts "rid: feed points written to $::env(RESULTS_DIR)/bumps.toml"

# Check each grid
foreach name {VDD_AO VDD_RIM VSS} {
  check_power_grid -net $name -floorplanning
}

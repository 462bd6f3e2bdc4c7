# Taps of rid

source $::env(RID_FLOORPLAN_DIR)/floorplan.tcl
source $::env(RID_FLOW_DIR)/domains.tcl

# Cut rows around the SRAMs and place taps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::rid_halo \
  -halo_width_y $::rid_halo

# Tap every row segment that tapcell left bare
# tapcell skips segments shorter than about 14 um, which the SRAM channels can leave.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set covered 0
  if {[dict exists $tapped $y]} {
    foreach x [dict get $tapped $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    set inst [odb::dbInst_create $block $master "TAP_RID_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] $y
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "rid: $added taps added in short rows"

rid_connect_supplies

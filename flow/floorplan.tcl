# Regions and rows of rid

source $::env(RID_FLOORPLAN_DIR)/floorplan.tcl
source $::env(RID_FLOW_DIR)/domains.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::rid_core {expr {round($value * $dbu)}}] core_x0 core_y0 core_x1 core_y1
lassign [lmap value $::rid_rim {expr {round($value * $dbu)}}] rim_x0 rim_y0 rim_x1 rim_y1
set south_top [expr {round([lindex $::rid_ao 0 3] * $dbu)}]
set east_x0 [expr {round([lindex $::rid_ao 1 0] * $dbu)}]

# Cut the rows to the two regions
# Rows stop short of the boundary on both sides, so no cell of one rail abuts a cell of the other.
set count 0
foreach row [$block getRows] {
  set site [$row getSite]
  set width [$site getWidth]
  lassign [$row getOrigin] x y
  set top [expr {$y + [$site getHeight]}]
  set orient [$row getOrient]
  set spans {}
  if {$top <= $south_top} {
    lappend spans [list AO $core_x0 $core_x1]
  } elseif {$y >= $rim_y0 && $top <= $rim_y1} {
    lappend spans [list RIM $rim_x0 $rim_x1] [list AO $east_x0 $core_x1]
  } else {
    lappend spans [list AO $east_x0 $core_x1]
  }
  odb::dbRow_destroy $row
  foreach span $spans {
    lassign $span domain x0 x1
    set sites [expr {($x1 - $x0) / $width}]
    odb::dbRow_create $block "ROW_${domain}_$count" $site $x0 $y $orient HORIZONTAL $sites $width
    incr count
  }
}
puts "rid: $count row segments"

# Swap in the scan flops before the fence, which takes them by name
source $::env(RID_FLOW_DIR)/scan_swap.tcl

# Fence the switched domain
# The fence reaches one row below the switched rows. The grid of a region that ends exactly on its bottom
# rail drops every via from that rail to M5 (PDN-0195), which left the lowest switched row fed from the
# rail's ends alone.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set region [odb::dbRegion_create $block RIM]
odb::dbBox_create $region $rim_x0 [expr {$rim_y0 - $row_height}] $rim_x1 $rim_y1
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region RIM]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_rim/} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "rid: $members cells of u_rim fenced in the switched region"
if {$members == 0} {
  error "rid: no cell of u_rim found"
}

# Join added cells and connect supplies
rid_supply_nets
rid_join_domains
rid_connect_supplies

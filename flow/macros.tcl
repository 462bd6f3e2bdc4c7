# SRAM placement of rid

source $::env(RID_FLOORPLAN_DIR)/floorplan.tcl

set block [ord::get_db_block]

# Collect the SRAMs by master
set by_master [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend by_master [[$inst getMaster] getName] [$inst getName]
  }
}

# Place each into its slot
# Instances are taken in name order, so u_ram0 and u_ram1 (window buffer 0) share the first channel.
set placed 0
foreach slot $::rid_macros {
  lassign $slot master index x y orient
  if {![dict exists $by_master $master]} {
    error "rid: no instance of $master"
  }
  set names [lsort -dictionary [dict get $by_master $master]]
  if {$index >= [llength $names]} {
    error "rid: $master has no instance for slot $index"
  }
  set name [lindex $names $index]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
  puts "rid: $name ($master) at $x $y $orient"
  incr placed
}

set total [llength [concat {*}[dict values $by_master]]]
if {$placed != $total} {
  error "rid: $placed of $total SRAMs have a slot"
}

# Pin sides of rid

source $::env(RID_FLOORPLAN_DIR)/floorplan.tcl

set placed {}
foreach group $::rid_pins {
  lassign $group side low high patterns
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "rid: no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region "$side:$low-$high"
  puts "rid: [llength $names] pins on the $side edge from $low to $high um"
  lappend placed {*}$names
}

# Every port needs a side
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    error "rid: port [get_full_name $port] has no side"
  }
}

# Supply domains of rid

# Find the switched group
proc rid_rim_group {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    if {[$group getName] eq "RIM"} {
      return $group
    }
  }
  return ""
}

# Make the supply nets
proc rid_supply_nets {} {
  set block [ord::get_db_block]
  foreach {name type} {VDD_AO POWER VDD_RIM POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
  }
}

# Keep the clamps, the clamp control and the clock gates from repair
# Repair may otherwise rebuild a clamp into the always-on logic behind it, which lets an output of
# the switched domain reach that logic unclamped.
proc rid_keep_cells {keep} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_iso/} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch $keep
      incr count
    }
  }
  if {$count == 0} {
    error "rid: no clamp or clock gate found"
  }
  return $count
}

# Tell a logic cell from a physical-only one
proc rid_is_logic {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      return 1
    }
  }
  return 0
}

# Domain of a cell: by group for logic, by place for taps and fill
proc rid_domain {inst group rim_box} {
  if {[rid_is_logic $inst]} {
    if {$group ne "" && [$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "RIM"} {
      return RIM
    }
    return AO
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign $rim_box x0 y0 x1 y1
  if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
    return RIM
  }
  return AO
}

# Put new cells into the domain of their nets
# A cell that repair, tie insertion or the clock tree adds belongs to no group. It joins the
# switched group if its driver is switched, or if every load it reaches is switched. Cells outside
# that rule stay always-on. Repair names a buffer after its load's module, so a buffer in front of a
# clamp is called u_iso/... although a switched cell drives it: only the clamps themselves stay out
# of the driver rule, and the load rule leaves out every always-on module.
proc rid_join_domains {} {
  set block [ord::get_db_block]
  set group [rid_rim_group]
  set switched {}
  set loose {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getGroup] ne "NULL"} {
      dict set switched $name 1
    } elseif {[rid_is_logic $inst] && ![regexp {^u_iso/.*u_cell$} $name] && ![[$inst getMaster] isBlock]} {
      lappend loose $inst
    }
  }

  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    set pending {}
    foreach inst $loose {
      set driven_by_rim 0
      set loads 0
      set rim_loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set output [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} {
            continue
          }
          set peer_out [expr {[[$other getMTerm] getIoType] eq "OUTPUT"}]
          set peer_rim [dict exists $switched [$peer getName]]
          if {!$output && $peer_out && $peer_rim} {
            set driven_by_rim 1
          }
          if {$output && !$peer_out} {
            incr loads
            incr rim_loads $peer_rim
          }
        }
        if {$output} {
          incr loads [llength [$net getBTerms]]
        }
      }
      set always_on [regexp {^u_(ao|iso)/} [$inst getName]]
      if {$driven_by_rim || (!$always_on && $loads > 0 && $loads == $rim_loads)} {
        $group addInst $inst
        dict set switched [$inst getName] 1
        incr joined
        set changed 1
      } else {
        lappend pending $inst
      }
    }
    set loose $pending
  }
  puts "rid: $joined added cells joined the switched domain, [llength $loose] stay always-on"
}

# Connect every supply pin by domain
proc rid_connect_supplies {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set group [rid_rim_group]
  set rim_box [lmap value $::rid_rim {expr {round($value * $dbu)}}]
  set nets [dict create AO [$block findNet VDD_AO] RIM [$block findNet VDD_RIM]]
  set ground [$block findNet VSS]
  set count [dict create AO 0 RIM 0]
  set missing 0
  foreach inst [$block getInsts] {
    set domain [rid_domain $inst $group $rim_box]
    set has_power 0
    set has_ground 0
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        $iterm connect [dict get $nets $domain]
        set has_power 1
      } elseif {$type eq "GROUND"} {
        $iterm connect $ground
        set has_ground 1
      }
    }
    $inst setDoNotTouch $kept
    if {$has_power && $has_ground} {
      dict incr count $domain
    } else {
      incr missing
      puts "rid: [$inst getName] ([[$inst getMaster] getName]) has no supply pin pair"
    }
  }
  puts "rid: supplies joined, [dict get $count AO] cells on VDD_AO and [dict get $count RIM] on VDD_RIM"
  if {$missing > 0} {
    error "rid: $missing cells lack a supply pin"
  }
}

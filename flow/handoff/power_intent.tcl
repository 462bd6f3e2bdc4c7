# Power intent of rid against the layout

set faults 0

# Print the first faults and count the rest
proc fault {text} {
  global faults
  if {$faults < 20} {
    puts "power: FAIL $text"
  }
  incr faults
}

# Read the layout and the domains and isolation of the power intent
read_db $::env(HANDOFF_ODB)
read_upf -file $::env(HANDOFF_LAYOUT_UPF)
set block [ord::get_db_block]

# Read each domain's rails from the whole power intent
# The layout's reader has no supply commands, so the rails are read from the text.
set file [open $::env(HANDOFF_UPF) r]
set text [read $file]
close $file
set rails [dict create]
foreach {line domain power ground} [regexp -all -inline \
    {set_domain_supply_net\s+(\S+)\s+-primary_power_net\s+(\S+)\s+-primary_ground_net\s+(\S+)} $text] {
  dict set rails $domain [list $power $ground]
}

# Tell logic cells from taps and fill
proc is_logic {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      return 1
    }
  }
  return 0
}

proc supply_of {inst type} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq $type} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return ""
}

# Sort the domains into the scope and the switched ones
set scope ""
set switched {}
foreach domain [$block getPowerDomains] {
  set name [$domain getName]
  if {![dict exists $rails $name]} {
    fault "domain $name has no set_domain_supply_net in $::env(HANDOFF_UPF)"
    continue
  }
  set elements [$domain getElements]
  if {$elements in {{} . *}} {
    set scope $name
  } else {
    dict set switched $name $elements
  }
}
if {$scope eq "" || ![dict size $switched]} {
  puts "power: FAIL the power intent names no scope domain or no switched domain"
  exit 1
}

# Find each switched domain's cells and the fence that holds them
set domain_of [dict create]
set group_of [dict create]
foreach inst [$block getInsts] {
  dict for {name elements} $switched {
    foreach element $elements {
      if {[string match "$element/*" [$inst getName]]} {
        dict set domain_of [$inst getName] $name
        set group [$inst getGroup]
        dict lappend group_of $name [expr {$group eq "NULL" ? "" : [$group getName]}]
      }
    }
  }
}
set fence [dict create]
dict for {name elements} $switched {
  if {![dict exists $group_of $name]} {
    fault "no cell of $name ($elements) is in the layout"
    continue
  }
  set groups [lsort -unique [dict get $group_of $name]]
  if {[llength $groups] != 1 || $groups eq ""} {
    fault "the cells of $name lie in the groups '$groups', not in one fence"
    continue
  }
  dict set fence $groups $name
  puts "power: $name ($elements) has [llength [dict get $group_of $name]] cells, all in the fence $groups"
}

# Check the rails of every cell
# A cell in a fence belongs to that fence's domain, which takes in the cells that the layout added there. A tap or
# fill cell belongs to the region that it stands in.
set regions {}
foreach region [$block getRegions] {
  set name [$region getName]
  foreach group [$region getGroups] {
    if {[dict exists $fence [$group getName]]} {
      foreach box [$region getBoundaries] {
        lappend regions [list [dict get $fence [$group getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Name the domains of the spares' regions
# A spare is named spare_<region>_<row>_<column>_<kind>: ao is the scope domain, rim the switched domain of u_rim.
set spare_domains [dict create ao $scope]
dict for {name elements} $switched {
  if {"u_rim" in $elements} {
    dict set spare_domains rim $name
  }
}

# Read the spares that a metal-only change uses from its change list, if one is given
set changes [expr {[info exists ::env(HANDOFF_CHANGES)] ? $::env(HANDOFF_CHANGES) : ""}]
set listed {}
if {$changes ne ""} {
  if {![file isfile $changes]} {
    puts "power: FAIL the change list $changes does not exist"
    exit 1
  }
  set file [open $changes r]
  set lines {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
      lappend lines $line
    }
  }
  close $file
  if {[lindex $lines 0] ne "instance\tcell\tpin\tfrom\tto"} {
    puts "power: FAIL $changes is not a change list with the columns instance, cell, pin, from and to"
    exit 1
  }
  foreach line [lrange $lines 1 end] {
    set instance [lindex [split $line \t] 0]
    if {[string match spare_* $instance] && $instance ni $listed} {
      lappend listed $instance
    }
  }
  puts "power: $changes uses [llength $listed] spares"
}

# Tell a used spare by its pins: an input off its group's tie net, or an output with a load
proc spare_used {inst tie} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || $net eq "NULL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT" && [$net getName] ne $tie} {
      return 1
    }
    if {[$mterm getIoType] eq "OUTPUT" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return 1
    }
  }
  return 0
}

set counts [dict create]
set spares [dict create]
set joined {}
set added 0
foreach inst [$block getInsts] {
  set domain $scope
  if {[is_logic $inst]} {
    set group [$inst getGroup]
    if {$group ne "NULL" && [dict exists $fence [$group getName]]} {
      set domain [dict get $fence [$group getName]]
      if {![dict exists $domain_of [$inst getName]]} {
        incr added
      }
    } elseif {[dict exists $domain_of [$inst getName]]} {
      fault "[$inst getName] of [dict get $domain_of [$inst getName]] lies outside its fence"
      continue
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set stands $scope
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set stands $name
    }
  }
  if {![is_logic $inst]} {
    set domain $stands
  }
  lassign [dict get $rails $domain] power ground
  set have_power [supply_of $inst POWER]
  set have_ground [supply_of $inst GROUND]
  if {$have_power ne $power || $have_ground ne $ground} {
    fault "[$inst getName] of $domain is on '$have_power' and '$have_ground', not $power and $ground"
  }
  dict incr counts $domain

  # Hold each spare to the region in its name
  set name [$inst getName]
  if {[string match spare_* $name]} {
    if {![regexp {^spare_(ao|rim)_\d+_\d+_([a-z0-9]+)$} $name -> region kind]} {
      fault "$name is not named spare_<ao|rim>_<row>_<column>_<kind>"
      continue
    }
    if {![dict exists $spare_domains $region]} {
      fault "$name is named for $region, which no domain of the power intent holds"
      continue
    }
    set wanted [dict get $spare_domains $region]
    if {$domain ne $wanted} {
      fault "$name is named for $region ($wanted) but is held to $domain"
    }
    if {$stands ne $wanted} {
      fault "$name is named for $region ($wanted) but stands in the region of $stands"
    }
    set kind [expr {[string match TIE* [[$inst getMaster] getName]] ? "ties" : "cells"}]
    if {![dict exists $spares "$domain on $have_power"]} {
      dict set spares "$domain on $have_power" [dict create cells 0 ties 0 used 0]
    }
    dict with spares "$domain on $have_power" {
      incr $kind
    }
    if {$changes ne "" && $kind eq "cells" && [spare_used $inst [regsub {_[a-z0-9]+$} $name _tie]]} {
      lappend joined $name
      dict with spares "$domain on $have_power" {
        incr used
      }
      if {[string match SDF* [[$inst getMaster] getName]]} {
        puts "power: $name is a functional flop of the change in $domain on $have_power, not a spare"
      }
    }
  }
}
dict for {domain count} $counts {
  puts "power: $domain has $count cells on [join [dict get $rails $domain] { and }]"
}

# Count the spares by domain and rail
set line {}
foreach key [lsort [dict keys $spares]] {
  set figure "[dict get $spares $key cells] cells"
  if {$changes ne ""} {
    set figure "$figure ([dict get $spares $key used] used)"
  }
  lappend line "$key $figure and [dict get $spares $key ties] ties"
}
puts "power: spares by domain and rail: [expr {[llength $line] ? [join $line {, }] : {none}}]"

# Hold the used spares to the change list
if {$changes ne ""} {
  foreach name [lsort $joined] {
    if {$name ni $listed} {
      fault "$name is wired as a used spare, but the change list does not name it"
    }
  }
  foreach name [lsort $listed] {
    if {$name ni $joined} {
      fault "$name of the change list is not wired as a used spare"
    }
  }
  puts "power: [llength $joined] spares wired as used, [llength $listed] named by the change list"
}
puts "power: $added cells that the layout added joined a switched domain"

# Find the net of an isolation signal, named as a net or as a cell's pin
proc signal_net {block name} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set inst [$block findInst [file dirname $name]]
  if {$inst eq "NULL"} {
    return "NULL"
  }
  set iterm [$inst findITerm [file tail $name]]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Walk back from a net through buffers and inverters to the signal, counting the inversions
proc reaches {net target} {
  set inversions 0
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {$net eq $target} {
      return $inversions
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName] -> kind]} {
      return -1
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return -1
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
  return -1
}

# Check the clamps on every output of a switched domain
foreach strategy [$block getIsolations] {
  set name [$strategy getName]
  set domain [[$strategy getPowerDomain] getName]
  if {![dict exists $switched $domain]} {
    fault "isolation $name is for $domain, which is not switched"
    continue
  }
  if {[$strategy getAppliesTo] ne "outputs" || [$strategy getLocation] ne "parent"} {
    fault "isolation $name applies to '[$strategy getAppliesTo]' at '[$strategy getLocation]', which this check does not cover"
    continue
  }
  set cells [lmap master [$strategy getIsolationCells] {$master getName}]
  set clamp [$strategy getClampValue]
  set sense [$strategy getIsolationSense]
  set signal [signal_net $block [$strategy getIsolationSignal]]
  if {$signal eq "NULL"} {
    fault "isolation signal [$strategy getIsolationSignal] of $name is in no net of the layout"
    continue
  }
  if {![llength $cells]} {
    fault "isolation $name maps to no cell"
    continue
  }

  # An AND clamps to 0 while its control is low, an OR to 1 while it is high
  foreach cell $cells {
    set wanted [expr {[string match AND* $cell] ? "0 low" : ([string match OR* $cell] ? "1 high" : "")}]
    if {$wanted ne "$clamp $sense"} {
      fault "isolation $name clamps to $clamp while its signal is $sense, which $cell does not do"
    }
  }

  set outputs 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set driven 0
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set group [$inst getGroup]
      set inside [expr {$group ne "NULL" && [dict exists $fence [$group getName]]
        && [dict get $fence [$group getName]] eq $domain}]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driven $inside
      } elseif {!$inside} {
        lappend loads $iterm
      }
    }
    if {!$driven || (![llength $loads] && ![llength [$net getBTerms]])} {
      continue
    }
    incr outputs
    foreach bterm [$net getBTerms] {
      fault "port [$bterm getName] is driven from $domain without a clamp"
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master ni $cells} {
        fault "[$net getName] leaves $domain into [$inst getName]/[[$iterm getMTerm] getName] ($master), not into a clamp"
        continue
      }
      lassign [dict get $rails $scope] power
      if {[supply_of $inst POWER] ne $power} {
        fault "clamp [$inst getName] is on [supply_of $inst POWER], not on the parent's $power"
      }
      foreach other [$inst getITerms] {
        if {$other eq $iterm || [[$other getMTerm] getIoType] ne "INPUT"
            || [[$other getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        set inversions [reaches [$other getNet] $signal]
        if {$inversions < 0 || $inversions % 2} {
          fault "clamp [$inst getName] pin [[$other getMTerm] getName] is not driven by [$strategy getIsolationSignal]"
        }
      }
    }
  }
  if {$outputs == 0} {
    fault "isolation $name finds no output of $domain"
  }
  puts "power: isolation $name covers $outputs outputs of $domain, clamped to $clamp by [join $cells {, }]"
}

if {$faults} {
  puts "power: $faults faults"
  exit 1
}
puts "power: the layout agrees with the domains, rails and isolation of the power intent"

# Agreement of the hand-off views of rid or a derivative
# The design's name is that of the abstract's file, such as rid16 for rid16.lef.

if {[llength $argv] < 4} {
  puts stderr "usage: tclsh check_views.tcl FLOORPLAN.tcl ABSTRACT.lef NETLIST.v LIBERTY..."
  exit 2
}
lassign $argv floorplan abstract netlist
set libraries [lrange $argv 3 end]
set design [file rootname [file tail $abstract]]
set faults 0

proc fault {text} {
  global faults
  puts "views: FAIL $text"
  incr faults
}

proc slurp {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

# Read the die and the bump sites
source $floorplan
lassign $::rid_die die_x0 die_y0 die_x1 die_y1
set half [expr {$::rid_bump_pad / 2.0}]
puts "views: [llength $::rid_bumps] bump sites of [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um from $floorplan"

# Read the abstract's pins
set size {}
set pin ""
set layer ""
set pin_use [dict create]
set pin_shapes [dict create]
foreach line [split [slurp $abstract] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO {
      if {[lindex $words 1] ne $design} {
        fault "abstract $abstract holds the macro [lindex $words 1], not $design"
      }
    }
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set pin [lindex $words 1]
      dict set pin_use $pin SIGNAL
      dict set pin_shapes $pin {}
    }
    USE {
      if {$pin ne ""} {
        dict set pin_use $pin [string trimright [lindex $words 1] ";"]
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$pin ne ""} {
        dict lappend pin_shapes $pin [list $layer {*}[lrange $words 1 4]]
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      }
    }
  }
}

# Check the outline
if {[llength $size] != 2
    || abs([lindex $size 0] - ($die_x1 - $die_x0)) > 0.001
    || abs([lindex $size 1] - ($die_y1 - $die_y0)) > 0.001} {
  fault "abstract size '$size' is not the die's"
}

# Check the supply pins
set supplies {VDD_AO POWER VDD_RIM POWER VSS GROUND}
dict for {net use} $supplies {
  if {![dict exists $pin_use $net]} {
    fault "abstract has no pin $net"
    continue
  }
  if {[dict get $pin_use $net] ne $use} {
    fault "abstract pin $net has USE [dict get $pin_use $net], not $use"
  }
  set shapes 0
  foreach shape [dict get $pin_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    set centre_x [expr {($x0 + $x1) / 2.0}]
    set centre_y [expr {($y0 + $y1) / 2.0}]
    set under ""
    foreach bump $::rid_bumps {
      lassign $bump name x y
      if {abs($centre_x - $x) <= $half && abs($centre_y - $y) <= $half} {
        set under $name
      }
    }
    if {$layer ne "M9"} {
      fault "abstract pin $net has a shape on $layer"
    } elseif {$under ne $net} {
      fault "abstract pin $net has a shape at [format {%.3f %.3f} $centre_x $centre_y], which is under no $net bump"
    }
    incr shapes
  }
  puts "views: abstract pin $net has $shapes M9 shapes"
}

# Check that every bump site has its pin
foreach bump $::rid_bumps {
  lassign $bump name x y
  set found 0
  if {[dict exists $pin_shapes $name]} {
    foreach shape [dict get $pin_shapes $name] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer eq "M9" && abs(($x0 + $x1) / 2.0 - $x) <= $half && abs(($y0 + $y1) / 2.0 - $y) <= $half} {
        incr found
      }
    }
  }
  if {$found == 0} {
    fault "bump $name at $x $y has no $name pin in the abstract"
  }
}

# Read the netlist's ports
set ports {}
foreach line [split [slurp $netlist] "\n"] {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
set ports [lsort $ports]
puts "views: netlist has [llength $ports] ports"
if {[llength $ports] == 0} {
  fault "netlist $netlist has no ports"
}

# Compare the abstract's signal pins with the netlist
set signal_pins [lsort [dict keys [dict filter $pin_use script {name use} {expr {$use ni {POWER GROUND}}}]]]
if {$signal_pins ne $ports} {
  fault "abstract signal pins differ from the netlist ports: [llength $signal_pins] against [llength $ports]"
}

# Read each timing view
set delays [dict create]
foreach library $libraries {
  set text [slurp $library]
  if {![regexp "library \\(${design}_(\\w+)\\)" $text -> corner]} {
    fault "$library names no $design corner library"
    continue
  }
  if {![string match "*SRAM macros*estimate*" [string range $text 0 2000]]} {
    fault "$library has no note on the SRAM estimates in its header"
  }
  if {![regexp "cell \\(\"$design\"\\)" $text]} {
    fault "$library has no cell $design"
  }

  # Collect the pins and the least clock-to-output delay of each output
  set pins {}
  set pin ""
  set rising 0
  set wanted 0
  foreach line [split $text "\n"] {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
      lappend pins $pin
      set rising 0
    } elseif {[regexp {timing_type : rising_edge} $line]} {
      set rising 1
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set rising 0
    } elseif {$rising && [regexp {cell_(rise|fall)\(} $line]} {
      set wanted 1
    } elseif {$wanted && [regexp {values\("([-0-9.eE]+)} $line -> value]} {
      set wanted 0
      if {![dict exists $delays $corner $pin] || $value < [dict get $delays $corner $pin]} {
        dict set delays $corner $pin $value
      }
    }
  }
  set pins [lsort $pins]
  if {$pins ne $ports} {
    fault "$library pins differ from the netlist ports: [llength $pins] against [llength $ports]"
  }
  if {[dict exists $delays $corner]} {
    puts "views: $corner view has [llength $pins] pins and [dict size [dict get $delays $corner]] clocked outputs"
  } else {
    fault "$library has no clocked output"
  }
}

# Check that the clock-to-output delays fall from the slow corner to the fast one
# A view written with a slower corner loaded beside its own takes that corner's delays.
set order {SS TT FF}
foreach slower [lrange $order 0 end-1] faster [lrange $order 1 end] {
  if {![dict exists $delays $slower] || ![dict exists $delays $faster]} {
    fault "no $slower and $faster views to compare"
    continue
  }
  dict for {pin slow} [dict get $delays $slower] {
    if {![dict exists $delays $faster $pin]} {
      fault "$pin has a clocked arc at $slower but not at $faster"
    } elseif {[dict get $delays $faster $pin] >= $slow} {
      fault "$pin clock-to-output is [dict get $delays $faster $pin] ps at $faster against $slow ps at $slower"
    }
  }
}

if {$faults} {
  puts "views: $faults faults"
  exit 1
}
puts "views: abstract, netlist and [llength $libraries] timing views agree"

# Timing view of rid or a derivative at one corner, named after the routed block

set corner $::env(HANDOFF_CORNER)

# Load one corner only
# With several corners loaded, the fast view takes the slow corner's clock-to-output, which hides hold misses at
# the top.
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_spef $::env(HANDOFF_SPEF)

# Read the constraints without the port drivers
# The model would count an input's driving cell into every arc from that port, and the top adds its own driver
# again, so set_driving_cell does nothing in this session.
rename set_driving_cell {}
proc set_driving_cell {args} {}

# Record the design's own derates as the constraints set them
# The model writer applies derates to the checks but not to the delay arcs, which came out 5% short at every
# corner. The arcs are scaled by these factors below.
set ::design_derate [dict create]
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  set side ""
  set kinds {}
  set values {}
  foreach word $args {
    switch -- $word {
      -early - -late { set side [string range $word 1 end] }
      -cell_delay - -net_delay { lappend kinds [string range $word 1 end] }
      default {
        if {![string match -* $word]} {
          lappend values $word
        }
      }
    }
  }
  if {[llength $values] == 1} {
    if {![llength $kinds]} {
      set kinds {cell_delay net_delay}
    }
    foreach kind $kinds {
      dict set ::design_derate $side $kind [lindex $values 0]
    }
  }
  sdc_set_timing_derate {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Take one factor a side
# A whole arc scales by one factor only when cells and nets share it. No arc to or from a port passes an SRAM, so
# the SRAMs' own derate needs no share here.
set factor [dict create]
foreach side {early late} {
  if {![dict exists $::design_derate $side cell_delay] || ![dict exists $::design_derate $side net_delay]} {
    error "handoff: the constraints set no $side derate on cells and nets"
  }
  set cells [dict get $::design_derate $side cell_delay]
  set nets [dict get $::design_derate $side net_delay]
  if {$cells != $nets} {
    error "handoff: the $side derates of cells ($cells) and nets ($nets) differ, so an arc can't be scaled by one"
  }
  dict set factor $side $cells
}

# Write the model
set liberty $::env(HANDOFF_LIBERTY)
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

# Scale the delay arcs
# Early times stand in the groups with an sdf_cond, and in the shortest clock tree path.
set delay_types {rising_edge falling_edge combinational combinational_rise combinational_fall three_state_enable
  three_state_disable min_clock_tree_path max_clock_tree_path}
set file [open $liberty r]
set lines [split [read $file] "\n"]
close $file
set scaled 0
set type ""
set side late
set table 0
set result {}
foreach line $lines {
  set text [string trim $line]
  if {[string match "timing()*" $text]} {
    set type ""
    set side late
  } elseif {[regexp {^timing_type : (\w+)} $text -> type]} {
    if {$type eq "min_clock_tree_path"} {
      set side early
    }
  } elseif {[string match "sdf_cond*" $text]} {
    set side early
  } elseif {[regexp {^cell_(rise|fall)\(} $text] && $type in $delay_types} {
    set table 1
    incr scaled
  } elseif {$table && [regexp {^(.*")([-0-9.eE,]+)(".*)$} $line -> head numbers tail]} {
    set numbers [lmap value [split $numbers ,] {format %.2f [expr {$value * [dict get $factor $side]}]}]
    set line "$head[join $numbers ,]$tail"
  }
  if {$table && [string match "*\}" $text]} {
    set table 0
  }
  lappend result $line
}
if {$scaled == 0} {
  error "handoff: $liberty has no delay arc to scale"
}
puts "handoff: $scaled delay tables scaled by [dict get $factor early] early and [dict get $factor late] late"

# Add the header note
set text [join $result "\n"]
set first [string first "\n" $text]
set note "/* $design at the $corner corner in the func mode, from the routed layout and its extracted parasitics.
   The arcs carry the block's own on-chip variation (5% on cells and nets), so do not derate this cell again.
   The SRAM macros (fakeram_256x128, fakeram_256x64) have a typical view only, so every arc through them is an
   estimate, taken from that view with a 10% derate. Port drivers are left out. */"
set file [open $liberty w]
puts -nonewline $file "[string range $text 0 $first]$note\n[string range $text [expr {$first + 1}] end]"
close $file
puts "handoff: $corner timing view written to $liberty"

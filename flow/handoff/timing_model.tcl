# Timing view of rid at one corner

set corner $::env(HANDOFF_CORNER)

# Load one corner only
# With several corners loaded, the fast view takes the slow corner's clock-to-output, which hides hold misses at
# the top.
read_db $::env(HANDOFF_ODB)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_spef $::env(HANDOFF_SPEF)

# Read the constraints without the port drivers
# The model would count an input's driving cell into every arc from that port, and the top adds its own driver
# again, so set_driving_cell does nothing in this session.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Write the model
set liberty $::env(HANDOFF_LIBERTY)
write_timing_model -library_name rid_$corner -cell_name rid $liberty

# Add the header note
set file [open $liberty r]
set text [read $file]
close $file
set first [string first "\n" $text]
set note "/* rid at the $corner corner in the func mode, from the routed layout and its extracted parasitics.
   The arcs carry the block's own on-chip variation (5% on cells and nets), so do not derate this cell again.
   The SRAM macros (fakeram_256x128, fakeram_256x64) have a typical view only, so every arc through them is an
   estimate, taken from that view with a 10% derate. Port drivers are left out. */"
set file [open $liberty w]
puts -nonewline $file "[string range $text 0 $first]$note\n[string range $text [expr {$first + 1}] end]"
close $file
puts "handoff: $corner timing view written to $liberty"

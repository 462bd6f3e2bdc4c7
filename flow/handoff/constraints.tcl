# Constraints of rid for one mode, as timed on the routed layout

set mode $::env(HANDOFF_MODE)

# Load every sign-off corner
# Each port budget counts from the register whose clock arrival stays nearest the mean at all the corners loaded,
# so the reference pin that the written file names holds for each of them.
define_corners {*}$::env(HANDOFF_CORNERS)
read_db $::env(HANDOFF_ODB)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Write them out flat
set sdc $::env(HANDOFF_OUT)
write_sdc $sdc

# Add the header note
set file [open $sdc r]
set text [read $file]
close $file
set first [string first "\n" $text]
set note "# rid constraints of the $mode mode, written on the routed layout from constraints/$mode.sdc.
# The reason for each exception and each case analysis is given in that file."
set file [open $sdc w]
puts -nonewline $file "[string range $text 0 $first]$note\n[string range $text [expr {$first + 1}] end]"
close $file
puts "handoff: $mode constraints written to $sdc"

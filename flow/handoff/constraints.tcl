# Constraints of rid or a derivative for one mode, as timed on the routed layout

set mode $::env(HANDOFF_MODE)

# Load every sign-off corner
# Each port budget counts from the register whose clock arrival stays nearest the mean at all the corners loaded,
# so the reference pin that the written file names holds for each of them.
define_corners {*}$::env(HANDOFF_CORNERS)
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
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

# Drop the slow library from the port drivers
# With every corner loaded, each set_driving_cell names the library read first (SS), and a session that times TT or
# FF alone stops at that name (STA-0115). Without -library each corner takes its own BUFx4. Each SRAM derate also
# comes once for each corner's copy of the SRAM's library, so repeated lines are dropped.
set file [open $sdc r]
set lines [split [read $file] "\n"]
close $file
set freed 0
set seen [dict create]
set kept {}
foreach line $lines {
  if {[regsub {^(set_driving_cell) -library \S+ } $line {\1 } line]} {
    incr freed
  }
  if {[string match "set_timing_derate *" $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}
puts "handoff: $freed set_driving_cell lines no longer name a library"
set text [join $kept "\n"]

# Add the header note
set first [string first "\n" $text]
set note "# $design constraints of the $mode mode, written on the routed layout from constraints/$mode.sdc.
# The reason for each exception and each case analysis is given in that file."
set file [open $sdc w]
puts -nonewline $file "[string range $text 0 $first]$note\n[string range $text [expr {$first + 1}] end]"
close $file
puts "handoff: $mode constraints written to $sdc"

# Constraint match check of rid

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the mode's constraints against the placed netlist
# The session runs without guesses, so a name that matches nothing stops it with an error.
read_sdc $::env(RID_MODE_SDC)
puts "rid: every object in [file tail $::env(RID_MODE_SDC)] matches the placed netlist"

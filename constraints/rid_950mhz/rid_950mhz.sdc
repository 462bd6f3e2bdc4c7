# rid_950mhz constraints

# clk_core at 950 MHz
# Every other figure is rid's. Read alone, as the layout flow reads it, this file gives rid's layout mode.
set ::rid_core_period 1052
source [file join [file dirname [info script]] .. rid.sdc]

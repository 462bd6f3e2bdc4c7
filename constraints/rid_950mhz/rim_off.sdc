# rid_950mhz constraints, functional mode, VDD_RIM off

set ::rid_mode rim_off
source [file join [file dirname [info script]] rid_950mhz.sdc]

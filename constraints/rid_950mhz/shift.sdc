# rid_950mhz constraints, scan shift mode

set ::rid_mode shift
source [file join [file dirname [info script]] rid_950mhz.sdc]

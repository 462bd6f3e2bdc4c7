# rid_950mhz constraints, functional mode, both rails on

set ::rid_mode func
source [file join [file dirname [info script]] rid_950mhz.sdc]

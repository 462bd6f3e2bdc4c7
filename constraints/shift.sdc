# Belfort-RID constraints, scan shift mode

set ::rid_mode shift
source [file join [file dirname [info script]] rid.sdc]

# Spare on the other rail

read_db $::env(SPARE_FAULT_ODB)
set block [ord::get_db_block]

# Take the named always-on spare, or the first one
set name [expr {[info exists ::env(SPARE_FAULT_NAME)] ? $::env(SPARE_FAULT_NAME) : ""}]
if {$name eq ""} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match spare_ao_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set name [lindex [lsort -dictionary $names] 0]
}
set inst [$block findInst $name]
set rail [$block findNet VDD_RIM]
if {$name eq "" || $inst eq "NULL" || $rail eq "NULL"} {
  error "spare fault: no always-on spare '$name' or no VDD_RIM in $::env(SPARE_FAULT_ODB)"
}

# Connect its power pin to VDD_RIM
# The spare is kept from repair, and a kept cell refuses a new connection, so the mark is lifted for the move.
set kept [$inst isDoNotTouch]
$inst setDoNotTouch 0
set moved 0
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    set from [[$iterm getNet] getName]
    $iterm connect $rail
    incr moved
  }
}
$inst setDoNotTouch $kept
if {$moved != 1} {
  error "spare fault: $name has $moved power pins"
}

write_db $::env(SPARE_FAULT_ODB)
puts "spare fault: $name power pin moved from $from to VDD_RIM in $::env(SPARE_FAULT_ODB)"

# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the test ports
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 801 "The netlist has no port $port."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set port_net($port) $net
}

# Give the register clock gates of synthesis scan_en as test enable
# Synthesis ties their test enable low. On scan_en, shift clocks every flop behind them and capture follows the
# functional enables. A tie cell left without loads goes.
set tied 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net in [list $port_net(test_mode) $port_net(scan_en)] || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $test_enable disconnect
  $test_enable connect $port_net(scan_en)
  $inst setDoNotTouch $kept
  dict set ties [[$driver getInst] getName] [$driver getInst]
  incr tied
}
foreach tie [dict values $ties] {
  set net [[$tie findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
utl::info FLW 806 "Connected the test enables of $tied clock gates to scan_en."

# Check that every clock gate opens in shift
# A gate whose test enable is neither test_mode nor scan_en would stop the shift clock of its flops.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] &&
      [[$inst findITerm SE] getNet] ni [list $port_net(test_mode) $port_net(scan_en)]} {
    utl::error FLW 802 "Clock gate [$inst getName] has a test enable other than test_mode and scan_en."
  }
}

# Swap every plain flop for the scan flop of the same drive
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
    if {[$master isSequential] && ![string match ICG* [$master getName]] && [$master getType] ne "BLOCK"} {
      utl::error FLW 803 "$name ([$master getName]) has no scan twin."
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 804 "No scan flop SDF${edge}x${drive}_$suffix for $name."
  }

  # Copy the connections to a new instance
  # The scan flop has two pins more, so the master cannot be swapped in place.
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $port_net(scan_en)

  # Take over the name, region and module
  set group [$inst getGroup]
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  incr swapped
}
utl::info FLW 805 "Swapped $swapped flops for scan flops."

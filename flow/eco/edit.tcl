# Functional change on the spare cells

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set out $::env(ECO_OUT)

# Pins to join, each with its new net
# LOST is kept true in the spare flop, whose QN then feeds its hold gate and the head report's bit 47. A spare
# NAND2 of the two inverted bits drives the port through a spare buffer, in place of the port buffer, which
# stays in place with its output open. It takes the FIFO's bit 47, which is always zero, from the buffer on its
# flop's QN beside the flop, whose net keeps to M2 and M3, since the QN's own net and the port buffer's input
# run up to M7. The ID's read data taps the slave's decode of word 0, whose own wiring stays on M1 and M2, and
# moves the one bit from 0 to 1.
set joins {
    {spare_ao_1_6_sdfhx1 CLK clknet_leaf_0_u_ao_clk_ao_tap_east3229}
    {spare_ao_1_6_sdfhx1 D eco1_lost_next}
    {spare_ao_1_6_sdfhx1 QN eco1_lost_n}
    {spare_ao_1_6_nor2x1 A eco1_lost_n}
    {spare_ao_1_6_nor2x1 B u_ao/_08142_}
    {spare_ao_1_6_nor2x1 Y eco1_lost_kept}
    {spare_ao_1_6_ao21x1 A1 eco1_lost_kept}
    {spare_ao_1_6_ao21x1 A2 eco1_lost_kept}
    {spare_ao_1_6_ao21x1 B u_ao/_09690_}
    {spare_ao_1_6_ao21x1 Y eco1_lost_next}
    {spare_ao_1_6_nand2x1 A u_ao/net6663}
    {spare_ao_1_6_nand2x1 B eco1_lost_n}
    {spare_ao_1_6_nand2x1 Y eco1_bit47}
    {output272 Y -}
    {spare_ao_1_6_bufx2 A eco1_bit47}
    {spare_ao_1_6_bufx2 Y rpt_data[47]}
    {spare_ao_0_3_ao21x1 A1 u_ao/_03058_}
    {spare_ao_0_3_ao21x1 A2 u_ao/_02904_}
    {spare_ao_0_3_ao21x1 B u_ao/_03147_}
    {spare_ao_0_3_ao21x1 Y eco1_hrdata1_next}
    {u_ao/u_regs.ahb_hrdata[1]$_SDFF_PP0_ D eco1_hrdata1_next}
    {spare_ao_0_3_invx1 A u_ao/_02904_}
    {spare_ao_0_3_invx1 Y eco1_read_not_id}
    {spare_ao_0_3_oa21x2 A1 eco1_read_not_id}
    {spare_ao_0_3_oa21x2 B u_ao/_03058_}
    {spare_ao_0_3_oa21x2 Y eco1_hrdata0_next}
    {u_ao/u_regs.ahb_hrdata[0]$_SDFF_PP0_ D eco1_hrdata0_next}
}

# Join the pins, cutting each from its old net
# The spares and their tie nets are dont_touch, which the database holds to on every edit, so the mark is
# lifted for the edit and set again after it.
set kept {}
set changed [dict create]
set gained [dict create]
set lost [dict create]
set made {}
set listing [open $out/changes.tsv w]
puts $listing "# Pins joined by the layout stage of the change (flow/eco/edit.tcl), written on each run"
puts $listing "instance\tcell\tpin\tfrom\tto"
foreach join $joins {
    lassign $join name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net_name eq "-"} {
        set net NULL
    } elseif {$net eq "NULL"} {
        if {![string match eco1_* $net_name]} {
            error "eco: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend made $net_name
    }
    set old [$iterm getNet]
    foreach object [list $inst $old] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend kept $object
        }
    }
    set from -
    if {$old ne "NULL"} {
        set from [$old getName]
        dict set changed $from 1
        dict lappend lost $from $name/$pin
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set changed $net_name 1
        dict lappend gained $net_name $name/$pin
    }
    puts $listing "$name\t[[$inst getMaster] getName]\t$pin\t$from\t$net_name"
    puts "eco: $name/$pin from $from to $net_name"
}
close $listing
foreach object $kept {
    $object setDoNotTouch 1
}

# Drop the wires of every net that lost a pin
# A net that only gains pins keeps its wiring, and the router adds the branches to the new pins. A net that
# lost a pin would keep a stub on it, so it is routed again whole.
set routed [open $out/changed_nets.txt w]
foreach net_name [lsort [dict keys $changed]] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $lost $net_name]} {
        odb::dbWire_destroy $wire
        puts "eco: $net_name routed again"
    }
    puts $routed $net_name
}
close $routed
puts "eco: [dict size $changed] nets changed, [llength $made] made"

write_db $out/1_edit.odb
write_def $out/1_edit.def

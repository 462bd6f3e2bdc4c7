# Routing of the changed nets around the held wiring

set lef_dir $::env(PLATFORM_DIR)/lef
foreach lef $::env(ECO_LEFS) {
    read_lef $lef_dir/$lef
}
set out $::env(ECO_OUT)
read_def $out/1_edit.def
set block [ord::get_db_block]

# Read the nets that the edit changed
set changed [dict create]
set listing [open $out/changed_nets.txt]
foreach name [split [string trim [read $listing]] \n] {
    dict set changed $name 1
}
close $listing

# Hold every other wire as special wiring
# The router loads routed nets but may move them to make way, so each held net's shapes become special wires,
# which it leaves as they are. Only the changed nets' wiring leaves this session.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $net setSpecial
    odb::dbWire_destroy $wire
    incr held
}
puts "eco: $held nets held as special wiring"

# Route the changed nets on the lower layers
# A tapped net whose wiring stays on these layers keeps it and gains branches to its new pins. The router routes
# anew any net with wire above its top layer, so a tapped net that ran higher is routed again whole, and no new
# wire reaches above M4.
set bottom $::env(ECO_BOTTOM_LAYER)
set top $::env(ECO_TOP_LAYER)
set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -guide_file $out/2_route.guide -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $out/2_route_drc.rpt -verbose 1
write_def $out/2_route.def

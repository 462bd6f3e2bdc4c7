# Synthesis of rid and its derivatives

set out [lindex $argv 0]
set threads [lindex $argv 1]
set top [lindex $argv 2]
if {$top eq ""} {
    error "synth: no top named"
}
set sdc [lindex $argv 3]
if {$sdc eq ""} {
    set sdc constraints/func.sdc
}
file mkdir $out

# Libraries
# The first library sets the units (ps, fF). The SRAMs' views come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
foreach library $libraries {
    read_liberty $library
}

# Keep the list for the equivalence check
set listing [open $out/liberty.txt w]
puts $listing [join $libraries \n]
close $listing

# Cells
# DFFHQx4 has no scan twin, and the fractional sizes crowd the pins. Scan flops come in later by swap. Flops
# are LVT alone, so that every register has the same clock-to-output and the fast scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*}
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# Design
read_rtl -top $top [lsort [glob rtl/*.sv]]

# Keep the units, because the floorplan places cells in power domains by module, and the wrappers, so that their
# kit cells and synchronizer stages keep plain names.
set_keep_hierarchy {
    rid_ao rid_iso rid_rim rid_ingest rid_seqgen rid_corr_bank rid_qf_engine rid_detector
    rid_clamp rid_clamp_ctrl rid_clock_gate rid_sync rid_reset_sync rid_sram_256x128 rid_sram_256x64
}
if {$top eq "rid_lp"} {
    set_keep_hierarchy rid_sram_clock_gate
}

# Registers stay as written, because sign-off compares the netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Constraints
# A speed grade's constraints read rid's from the folder above their own.
read_sdc -read_dir /opt/signoff -read_dir [file dirname [file dirname [file normalize $sdc]]] $sdc

# The clamps, the clamp control and the clock gate are kit cells that the RTL places. Constants reach some of
# them before scan is stitched, and they must stay as placed.
set placed_cells {}
foreach cell {AND2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R ICGx1_ASAP7_75t_R ICGx5_ASAP7_75t_SL} {
    lappend placed_cells {*}[get_cells -hierarchical -filter "ref_name == $cell" *]
}
puts "kit cells kept as placed: [llength $placed_cells]"
set_dont_touch $placed_cells

# Speed grade
# At 1.052 ns the default build met its own layout estimate, yet the correlator accumulators and the lane partial
# products missed by up to 82 ps under ideal clocks and by 78 ps after placement, so rid_950mhz is built with
# margin for what placed timing adds.
set build_options {}
if {$top eq "rid_950mhz"} {
    # Count the 5% OCV derate of placed timing on paths between registers, and aim at 95% of the period
    set_layout_estimate -figures {derate 0.05 aim 0.95}
    # Build at high effort, which also builds at medium and keeps the better, for 2,200 fewer cells
    lappend build_options -effort high
}

# Low-power derivative
# Registers that share a load enable of four bits or more get a clock gate, up to 32 bits behind one gate, so that
# the layout can drive each group from its gate. The gates are SLVT, as the clock tree's cells are.
if {$top eq "rid_lp"} {
    set_clock_gating -cells ICGx2_ASAP7_75t_SL -min_bits 4 -max_bits 32
}

# Build
synthesize {*}$build_options -stages $out/stages

# Reports
report_results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v

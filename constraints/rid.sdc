# Belfort-RID constraints

# Mode
# A file that reads this one names the mode first. Read alone, as the layout flow reads it, it gives functional
# timing with scan_en left free, so that the flow repairs hold on the scan paths too.
if {![info exists ::rid_mode]} {
    set ::rid_mode layout
}
if {$::rid_mode ni {func rim_off shift layout}} {
    error "rid.sdc: unknown mode $::rid_mode"
}
set at_speed [expr {$::rid_mode ne "shift"}]

# clk_core
# A speed grade names its functional period in ps before it reads this file, and every bound below that
# follows the clk_core period takes it from here.
if {![info exists ::rid_core_period]} {
    set ::rid_core_period 1176
}
set core_period [expr {$at_speed ? $::rid_core_period : 10000}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# hclk
set ahb_period [expr {$at_speed ? 2500 : 10000}]
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Test controls
if {$::rid_mode eq "shift"} {
    # Shift holds test_mode and scan_en high. test_mode keeps the clamps open, the switched clock gate on
    # and pwr_req high.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} elseif {$::rid_mode eq "layout"} {
    # test_mode is static at 0 in function. scan_en stays free here, so the layout flow times the scan paths.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # test_mode and scan_en are static at 0 in function.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Isolation
if {$::rid_mode eq "rim_off"} {
    # With VDD_RIM off the clamp control is low, so every output of u_rim reaches the always-on logic as 0.
    set_case_analysis 0 [get_pins u_iso/u_ctrl/u_cell/Y]
}

# Port drivers and loads
# A BUFx4 drives every input, and each output sees about 4 fF of wire and receiver in the neighbouring block.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ahb_edge [at_mean_arrival hclk]

# Sample port
set sample_inputs [get_ports {smp_valid smp_data[*] smp_strobe}]
set_input_delay {*}$core_edge -max 500 $sample_inputs
set_input_delay {*}$core_edge -min 0 $sample_inputs
set_output_delay {*}$core_edge -max 500 [get_ports smp_ready]
set_output_delay {*}$core_edge -min 0 [get_ports smp_ready]

# Report port
set_output_delay {*}$core_edge -max 470 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$core_edge -max 470 [get_ports rpt_ready]
set_input_delay {*}$core_edge -min 0 [get_ports rpt_ready]

# AHB-Lite
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$ahb_edge -max 1000 $ahb_inputs
set_input_delay {*}$ahb_edge -min 0 $ahb_inputs
set_output_delay {*}$ahb_edge -max 1000 $ahb_outputs
set_output_delay {*}$ahb_edge -min 0 $ahb_outputs

# Power handshake
set_output_delay {*}$core_edge -max 500 [get_ports pwr_req]
set_output_delay {*}$core_edge -min 0 [get_ports pwr_req]

# pwr_ack is asynchronous. It must reach its synchronizer and, through the clamp control, every clamp within one
# clk_core period, so that a rail dropped by the board is isolated before the next edge.
set_max_delay $::rid_core_period -ignore_clock_latency -from [get_ports pwr_ack]
set_false_path -hold -from [get_ports pwr_ack]

# Core reset
# rst_core_n is asynchronous and reaches only the first stage of its synchronizer. The bound of one clk_core
# period keeps its wire from the pin short.
set_max_delay $::rid_core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Scan
# Each scan port gets a quarter of its chain's clock period each way. Chains 0 to 6 shift on clk_core and chain 7
# on hclk.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max [expr {$core_period / 4}] $core_scan
set_input_delay {*}$core_edge -min 0 $core_scan
set_output_delay {*}$core_edge -max [expr {$core_period / 4}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ahb_edge -max [expr {$ahb_period / 4}] [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_edge -max [expr {$ahb_period / 4}] [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_edge -min 0 [get_ports {scan_out[7]}]

# The layout flow leaves scan_en free, so it gets the scan ports' budget on both clocks.
if {$::rid_mode eq "layout"} {
    set_input_delay {*}$core_edge -max [expr {$core_period / 4}] [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
    set_input_delay {*}$ahb_edge -max [expr {$ahb_period / 4}] -add_delay [get_ports scan_en]
    set_input_delay {*}$ahb_edge -min 0 -add_delay [get_ports scan_en]
}

# Clock domain crossings
# clk_core and hclk are asynchronous. Every crossing is a synchronizer or a handshake whose data is held while its
# request is up, so each path is bounded by the shorter period, and hold is not checked.
set_max_delay $::rid_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay $::rid_core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

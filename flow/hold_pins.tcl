# Hold endpoints of rid that need more margin

# Collect the clock pins of the port registers and the SRAMs
# scan_en is left out because it would take in every flop, and the other control inputs have no hold check.
proc rid_hold_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en test_mode rst_core_n pwr_ack}} {
      lappend inputs $port
    }
  }
  set clock_pins {}
  foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_clock"]
  }
  set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  puts "rid: [llength $clock_pins] port register and [llength $sram_pins] SRAM clock pins get more hold margin"
  return [concat $clock_pins $sram_pins]
}

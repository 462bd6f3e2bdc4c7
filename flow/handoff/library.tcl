# Timing run of one corner over the hand-off views of one or more blocks, read together as one library
#
# The sector netlist (scripts/check_library.py --sector) brings each block's ports out under the block's name,
# such as rid16__smp_data. Each block gets its own clocks at the periods of its functional constraints (clk_core
# at 850 MHz, or 950 MHz for rid_950mhz, and hclk at 400 MHz) and every other port is timed against the clock of
# its interface with no external delay,
# so each clock's figures come from the block's timing view alone. A port that the view times against the other
# clock, such as the scan output of hclk's chain, is left unconstrained, as the clocks are asynchronous. scripts/check_library.py compares the
# figures of the joint run with those of each block alone.

set corner $::env(LIBRARY_CORNER)
set designs $::env(LIBRARY_DESIGNS)

# One corner a run, the abstracts after the technology
read_lef $::env(LIBRARY_TECH_LEF)
foreach abstract $::env(LIBRARY_LEFS) {
  read_lef $abstract
}
foreach library $::env(LIBRARY_LIBS) {
  read_liberty $library
}
read_verilog $::env(LIBRARY_NETLIST)
link_design sector

# Which view each instance binds to
foreach instance [get_cells *] {
  set cell [get_property $instance liberty_cell]
  if {$cell eq ""} {
    error "library: instance [get_full_name $instance] has no timing view"
  }
  set master [[[ord::get_db_block] findInst [get_full_name $instance]] getMaster]
  if {[$master getName] ne [get_name $cell]} {
    error "library: instance [get_full_name $instance] binds to the abstract [$master getName] and the timing\
      view [get_full_name $cell]"
  }
  puts "library-timing: $corner instance [get_full_name $instance] master [$master getName] liberty\
    [file dirname [get_full_name $cell]]"
}

# Clocks and port delays of each block
# Each clock's period comes from the functional constraints beside the block's abstract.
foreach design $designs abstract $::env(LIBRARY_LEFS) {
  set sdc [file join [file dirname $abstract] ${design}_func.sdc]
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach clock {clk_core hclk} {
    if {![regexp "create_clock -name $clock -period (\[0-9.\]+)" $text -> period($clock)]} {
      error "library: $sdc gives no period of $clock"
    }
  }
  puts "library-timing: $corner $design clk_core $period(clk_core) ps hclk $period(hclk) ps"
  create_clock -name ${design}_clk_core -period $period(clk_core) [get_ports ${design}__clk_core]
  create_clock -name ${design}_hclk -period $period(hclk) [get_ports ${design}__hclk]
  # The block's two clocks are asynchronous: their crossings pass synchronizers inside it
  set_clock_groups -asynchronous -group ${design}_clk_core -group ${design}_hclk
  foreach port [get_ports ${design}__*] {
    set name [get_full_name $port]
    if {$name in [list ${design}__clk_core ${design}__hclk]} {
      continue
    }
    set clock [expr {[string match "${design}__ahb_*" $name] || $name eq "${design}__hresetn" ?
      "${design}_hclk" : "${design}_clk_core"}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# Worst slack and constrained endpoints of each clock and check, in ps
foreach check {max min} {
  set worst [dict create]
  set count [dict create]
  foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    dict incr count $clock
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }
  foreach clock [lsort [dict keys $worst]] {
    puts [format "library-timing: %s clock %s %s slack %.3f endpoints %d" $corner $clock \
      [expr {$check eq "max" ? "setup" : "hold"}] [dict get $worst $clock] [dict get $count $clock]]
  }
}
puts "library-timing: done"

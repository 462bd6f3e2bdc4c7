Integration notes for rid
=========================

``rid`` is a hard block for one sector of the baseband, so the chip holds
three instances of it. Each is a flat ASAP7 layout with two supplies at 0.7 V:
VDD_AO for the registers, configuration, report port and power sequencer, and
VDD_RIM for the compute and its eight SRAMs. VDD_RIM is switched on the board
at the block's request, and the block isolates itself with its own clamps. The
ports, registers and behaviour are specified in the interface document
(Interface of rid), and the function and floorplan in the plan (Plan of rid).

Hand-off views
--------------

Every view is rebuilt by the Makefile from a clean checkout, and all of them
come from the same routed database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the full layout, with the kit's cells merged
   * - LEF abstract
     - outline, signal pins and obstructions, with the VDD_AO, VDD_RIM and VSS
       pins on M9 at their bump sites
   * - Liberty
     - timing views of the block at the slow and fast corners
   * - netlist
     - the final Verilog netlist after scan insertion, clock tree and repair
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - ``func``, ``rim_off`` and ``shift`` constraints, in ps and fF
   * - UPF
     - the two power domains, their supplies and the clamp-based isolation

The SRAMs are the PDK's abstract macros (``fakeram_256x128`` and
``fakeram_256x64``). They have no layout, so their cells stand empty in the
GDS, and they have a typical-corner timing view only. Figures in the Liberty
views that depend on an SRAM path are estimates, derated by 10% at the slow
and fast corners. Before tape-out the memories must be replaced by real ones of
the same outline and pins.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - Supply
     - Voltage
     - Feeds
     - Switching
   * - VDD_AO
     - 0.7 V
     - ``u_ao`` and ``u_iso``, the L-shaped always-on region
     - must be on whenever the block is in use
   * - VDD_RIM
     - 0.7 V
     - ``u_rim`` and all eight SRAMs, the switched rectangle
     - switched on the board, by the handshake below
   * - VSS
     - 0 V
     - both regions
     - common

Both rails run at the same voltage, so no level shifters are needed. The block
contains no power switch.

Power bumps lie on a 50 um grid with VSS at alternate sites. On the
208.7 x 149.0 um die derived from the synthesis there are 12 sites: 2 VDD_AO
and 2 VSS in the row over the south strip, and 4 VDD_RIM and 4 VSS in the two
rows over the switched region. The block's supply pins stand on M9 at these
sites, and the LEF abstract gives each pin's net and place. Each region has its own
grid, and the two VDD grids never touch.

The static IR drop is signed off at 2.4% of each rail at the power of the peak
workload, which is 3% at 1.25 times that power. It is measured from the
block's own bumps. Drop in the package and the chip's distribution above the
bumps is not included, and the chip must budget it separately.

Clocks
------

``clk_core`` (850 MHz) enters on the south edge at the south-west corner, where
the baseband's clock root is expected. Inside the block its insertion delay is
at most 350 ps to every ``clk_core`` sink at SS, with at most 80 ps of skew,
so that you can balance the block with the baseband's other blocks. The
Liberty views carry the measured latency.

``hclk`` (400 MHz) is the fabric clock and is asynchronous to ``clk_core``.
It enters on the south edge. All crossings between the two clocks are inside
the block, and you need no constraint between them at chip level.

The port budgets in the interface document are counted from the mean clock
arrival at the block's registers, so chip timing must use the block's clock
latency, not an ideal clock.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - What the chip must provide
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - Asserted and released at any time, with ``clk_core`` running. The
       block synchronizes both edges.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - Released synchronously to ``hclk``, as the AHB-Lite system does, with
       ``hclk`` running.

Either reset can be asserted alone. After either one, software must COMMIT
again before the switched domain powers up, and after ``hresetn`` it must
first rewrite the staging registers. The interface document (Resets) lists
what each reset does.

Power handshake with the board
------------------------------

``pwr_req`` asks the board for VDD_RIM and ``pwr_ack`` reports that the rail is
good. They form a four-phase handshake, and the board controller must follow
the rules in the interface document (Power handshake). In short, ``pwr_ack``
follows ``pwr_req`` and falls before the rail is removed, and the board must
notice a low ``pwr_req`` of the holdoff's length. ``pwr_ack`` is asynchronous,
and it acts on the clamps without synchronization, so it must be glitch-free.

The board may drop VDD_RIM without a request, for instance when the operator
disables interference detection. It must then lower ``pwr_ack`` first, while
the rail is still good. The block sets STATUS.PWR_ERROR in that case.

Test mode and scan
------------------

``test_mode`` is static and must be 0 in functional use. When it is 1, the
clamps are open, the switched clock gate is on, the SRAMs are disabled and
``pwr_req`` is held high. VDD_RIM must therefore be on throughout a scan test.

Scan shift runs at 100 MHz (10 ns) on both clocks with ``test_mode`` and
``scan_en`` at 1. No chain mixes power domains or clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Chains
     - Flops
     - Output path
   * - 0 to 5
     - switched domain, ``clk_core``
     - through a clamp in ``u_iso``
   * - 6
     - always-on domain, ``clk_core``
     - direct
   * - 7
     - always-on domain, ``hclk``
     - direct

``scan_in[k]`` feeds chain k and ``scan_out[k]`` ends it. The ASAP7 scan flop
has only an inverted output, so a bit is inverted at every flop it passes.
Chain lengths are balanced within each group, and the final netlist gives the
length and order of each chain.

Timing modes
------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Use
   * - ``func``
     - both rails on, both clocks at speed
   * - ``rim_off``
     - VDD_RIM off with the clamps closed, both clocks at speed
   * - ``shift``
     - scan shift at 10 ns on both clocks

Every mode is signed off at the slow and fast corners with extracted
parasitics and 5% OCV. Each timing exception in the SDC carries its reason in
a comment.

Sign-off status
---------------

No complete sign-off run of the block has been made yet. This section will
list the result of the first full run at each mode and rail, and every open
item with its best figure and cause. Until then the block is not signed off.

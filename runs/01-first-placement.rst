Run 01: first placement of the full netlist
===========================================

The first netlist had 16 columns, 60,853 cells and 13,289 registers, with 8,963 um2 of logic. The
floorplan script sized the die from it at 226.0 x 161.5 um, and the flow placed it without scan,
through detailed placement, in under a minute. The run was made to test the outline and the growth
terms before the scan swap was ready.

The placed cells came to 9,121 um2, with 183 um2 of taps, 1.8% above the netlist. The floorplan
script allows 5% for repair and 2% for the clock tree, which leaves room for the hold buffers that
come with the tree. The utilization without scan was 49.7%, and the scan swap adds 0.073 um2 a flop
(2.7 points on this die).

::

  PASS  utilization      17730 of 35665 um2, 49.7% (target 54% +-2%)
  FAIL  chains           no scan flop in the design (13289 plain flops)

Global routing of the placed design ended without overflow, at 13.8% of the tracks. The tightest
spot was at the north edge above the east end of the sample row, at 92% of what detailed routing
can fill. The worst setup path at the slow corner ran in the QF lanes, from a partial
product to the next stage, with 58 ps to spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Netlist
     - Placed
   * - Cell area
     - 8,963 um2
     - 9,121 um2
   * - Utilization
     - 
     - 49.7%
   * - Worst setup, clk_core
     - 
     - +58.1 ps
   * - Worst hold (before the tree)
     - 
     - -15.8 ps

The scan chains were not checked, because the design had none. Hold was left for the tree.

Run 05: placement at eight columns
==================================

At 8 columns the netlist has 43,238 cells and 10,019 registers, with 6,499 um2 of logic. The
floorplan script sized the die at 208.7 x 149.0 um, which puts the sample row at x 56.9 to 145.8 um
and the CUSUM block at x 156.8 to 196.5 um. The run used the committed constraints alone, and
reached detailed placement with every item of the floorplan check passing:

::

  PASS  utilization      16045 of 30330 um2, 52.9% (target 54% +-2%)
  PASS  regions          35348 cells of u_rim in the switched region, 9712 of u_ao and u_iso in the always-on L
  PASS  supplies         11094 cells on VDD_AO, 39791 on VDD_RIM, all on VSS
  PASS  isolation        77 switched outputs reach the always-on logic, each through a clamp
  PASS  chains           lengths 0: 1211, 1: 1212, 2: 1212, 3: 1211, 4: 1212, 5: 1212, 6: 2107, 7: 642

Placed timing in the functional modes, with ideal clocks:

::

  mode     check  group       worst_ps       tns_ps   missed
  func     setup  clk_core        51.3          0.0        0
  func     setup  hclk           607.0          0.0        0
  func     hold   clk_core        -9.8       -530.7       87
  func     hold   hclk            -8.2         -8.2        1

The VDD_RIM off mode reads the same, because its worst paths lie inside the switched domain. The
worst clk_core path runs in a QF lane from an operand register to the middle partial product: a
select stage and about twenty full-adder and majority stages, 1,055 ps of cells with little wire.
That stage, not placement, limits the clock. SLVT cells are 7.4% of the cells. The hold misses are at input ports and scan inputs,
before any tree and before hold repair.

Global routing of the placed design ended without overflow, at 15.7% of the tracks and 417,435 um
of wire. The constraints of all three modes matched the placed netlist with nothing dropped. The
early sign-off on the globally placed DEF passed its placement (taps), constrained and exceptions
checks and failed its sdc check only on port entries that the sign-off configuration does not yet
give (drivers, loads and the budgets of hresetn, rpt_ready, pwr_req, smp_ready and the scan ports).

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 columns (run 04)
     - 8 columns
   * - Die
     - 226.0 x 161.5 um
     - 208.7 x 149.0 um
   * - Cell and tap area
     - 10,394 um2
     - 7,618 um2
   * - Utilization
     - 52.8%
     - 52.9%
   * - Worst setup, clk_core
     - +49.6 ps
     - +51.3 ps
   * - Global route overflow
     - 7 tracks
     - 0

The floorplan check was also run on a copy of this DEF with one CUSUM SRAM moved 30 um west and
turned on its side, and with smp_data[0] moved to the south edge. It failed the orientation,
keep-out and pin-side items, as it should. The clock tree, hold repair, routing and the power grid's
IR drop are not checked yet.

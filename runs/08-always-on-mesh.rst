Run 08: denser always-on mesh and targeted hold margin
======================================================

Two changes followed run 07. The always-on grid's M8 and M9 straps are now 1.7 um wide at a pitch of 5.4 um,
where both grids had 1.6 um at 10.8 um, and the VSS joints between the grids take the width that each pair of
straps shares. Hold repair after the tree keeps 10 ps in hand again, and asks 15 ps more at the eight SRAM
clock pins and at the 1,289 registers behind input ports. The extra hold is taken off again before the stage
writes its constraints.

Sign-off's slack, power and ir checks on the routed layout (``--only slack,power,ir``, 9 minutes):

::

  FAIL  slack        51 of 54 items passed, 135 s
          fail hold/func/FF: -0.002845 ns (at least 0), scan_in[3] to u_rim/u_qf/u_lane1.part_low[69]$_DFF_P_/SI;
               6 of 20864 endpoints miss, by 0.005704 ns in all
  PASS  power        4 of 4 items passed, 380 s
  PASS  ir           3 of 3 items passed, 513 s
  figures: power_mw=51.439 period_ns=1.176 setup_slack_ns=0.056506 hold_slack_ns=-0.002845

The remaining hold misses are the first flops of scan chains 3 and 5, whose quadrants arrive about 40 ps
after the register that the port budget counts from, and three write-data and sample registers of the
ingest. They are the same kind of path as before, short by under 3 ps, and are left to a hold ECO on the
routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - Drop on VDD_AO
     - 3.37%
     - 2.20%
   * - Drop on VDD_RIM
     - 1.83%
     - 1.77%
   * - Drop on VSS
     - 2.17%
     - 1.46%
   * - Worst hold, FF
     - -10.6 ps, 3 endpoints
     - -2.8 ps, 6 endpoints
   * - Hold buffers after the tree
     - 9,468
     - 2,178
   * - Utilization
     - 55.5%
     - 53.7%
   * - clk_core insertion delay and skew, SS
     - 271.5 ps, 37.7 ps
     - 288.7 ps, 54.7 ps
   * - Power at the peak interval
     - 52.1 mW
     - 51.4 mW

The project's own checks on the final netlist and layout all passed (``make checks``, 2 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - all 8 chains shift intact, pwr_req never low
   * - Power sequencing
     - 25,430 checks, 978 register reads, 7 reports, 0 unknown
   * - Clock report, SS
     - insertion 288.7 ps, skew 54.7 ps
   * - Clock report, FF
     - insertion 195.1 ps, skew 41.1 ps
   * - SLVT share
     - 7.6%

The two simulations needed the simulator named on make's command line, since the checks include is read
before the tool include that sets it.

The skew grew because the quadrant that holds the QF lanes now arrives latest, and it is still inside the
80 ps limit. The other checks were not run on this layout. Its netlist predates the RTL change to COMMIT
after a core reset, so the whole sign-off is to be repeated on the next build.

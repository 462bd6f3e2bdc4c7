Run 10: vias of the lowest switched rail
========================================

The whole sign-off on the layout of run 09 failed on the static drop of VSS:

::

  FAIL  ir           2 of 3 items passed, 764 s
          fail drop/VSS: 2.9219 % (at most 2.4), 20.5 mV at u_rim/u_qf/_14501_ (154.359, 18.36)

Every cell of the row segment at y 18.36 um, from the west edge to the CUSUM block, read 20.4 to 20.5 mV,
so the fault lay in the rail and not in one cell. That is the lowest VSS rail of the switched region, and
the grid generator had dropped every via stack between it and M5:

::

  [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (1.3800 um, 18.3640 um) for VSS
  [WARNING PDN-0242] Every via above the rail VSS (1.0800, 18.3510) - (154.7640, 18.3690) on M2 failed when
            the grid was written (see PDN-0195 or PDN-0110 above).

The region's box ended on that rail, so the switched grid's M5 straps began 10 nm below it, too short to
enclose a via. The rail drew its current from its ends alone. Run 08 read 1.46% at the same row, and the
hold buffers of run 09 added current there. The grid checks did not see it, since the rail is still
connected.

The fence, and with it the switched grid, now begins one row (0.27 um) below the switched rows, in the gap
between the regions, where no row stands. Rows and placement are unchanged, and the VSS joints between the
two grids take the region's bottom from its box. The grid generator then dropped no via. Its 1,001
warnings about unconnected VSS rails, which its check prints before any cell is connected, were the same
with the old box.

The whole sign-off after the fix (14 minutes):

::

  PASS  slack        54 of 54 items passed, 138 s
  PASS  ir           3 of 3 items passed, 818 s
  OPEN  record       0 of 1 items passed, 0 s
  figures: ... cell_area_um2=7797.5 wire_length_um=3.3307e+05 power_mw=51.573 period_ns=1.176
           setup_slack_ns=0.041793 hold_slack_ns=0.008594 ...
  SIGNOFF OPEN rid (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt,
           levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - Drop on VSS
     - 2.92%
     - 1.39%
   * - Drop on VDD_AO
     - 2.29%
     - 2.18%
   * - Drop on VDD_RIM
     - 1.78%
     - 1.74%
   * - Power at the peak interval
     - 51.67 mW
     - 51.57 mW
   * - Worst setup, SS
     - +60.3 ps
     - +41.8 ps
   * - Worst hold, FF
     - +8.1 ps
     - +8.6 ps
   * - Hold buffers
     - 2,631
     - 2,799
   * - Utilization
     - 53.9%
     - 54.1%

The worst setup path is still a QF lane's operand register into a partial product. It moved by 18 ps
because the placement came out differently.

The project's own checks on the final netlist and layout all passed (``make checks``, 8 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - all 8 chains shift intact, pwr_req never low
   * - Power sequencing
     - 25,430 checks, 978 register reads, 7 reports, 0 unknown
   * - Clock report, SS
     - insertion 277.2 ps, skew 43.8 ps
   * - Clock report, FF
     - insertion 190.9 ps, skew 36.6 ps
   * - SLVT share
     - 6.7%

The run was then repeated with ``--record``, which wrote its 18 main figures to ``signoff.csv``. It gave the
same figures and the verdict ``SIGNOFF PASS rid: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``. Both runs were started by hand on the layout that ``make`` had built, and ``make signoff``
from a clean checkout was not run.

``make handoff`` wrote the 15 hand-off views, and the abstract, the netlist and the three timing views agree
with each other and with the bump sites. The floorplan check also passed on the final DEF.

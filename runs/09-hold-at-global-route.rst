Run 09: hold repair on the global routes
========================================

This run rebuilt the design from synthesis with the frozen RTL, which differs from run 08 in two places. A
COMMIT that a core reset undoes is now requested again, and the stages of the Gold generators are numbered
from 0. Synthesis gave 43,570 cells and 10,015 registers, and the netlist was proved equal to the RTL. The
layout flow of run 08 then ran from the floorplan to GDS in 95 s at 8 threads.

Sign-off's timing on that layout (``--only slack,clocks,electrical``, 13 minutes) left two hold misses at the
fast corner:

::

  OPEN  slack        51 of 54 items passed, 288 s
          fail hold/func/FF: -0.005353 ns (at least 0), scan_in[5] to u_rim/u_det/rpt_word[47]$_SDFFE_PP0P_/SI;
               2 of 20868 endpoints miss, by 0.006459 ns in all

The second was scan_in[3] to the first flop of chain 3, short by 1.1 ps. Each path is a port buffer and one
long wire to the first flop of a scan chain. The first path was timed again in the flow's own databases:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wire from the port buffer
     - Hold slack, FF
   * - After the tree, placement estimate
     - 25.4 ps
     - +30.2 ps
   * - Global routes
     - 9.5 ps
     - +6.6 ps
   * - Detailed routes, the flow's extraction
     - 10.4 ps
     - +1.1 ps
   * - Sign-off
     - 9.0 ps
     - -5.4 ps

The placement estimate times every signal wire at the platform's single value of 32 ohm per um. The router
takes these long nets onto M4 to M7, which have 12 to 20 ohm per um, so the repair after the tree counted on
about 30 ps of hold that routing then removed. The write-data paths into the sample SRAMs lost as much and
kept only 2 to 4 ps.

The flow now repairs hold a second time, in a hook after global routing. The hook reads the constraints
again, repairs hold alone on the global-route parasitics with the margins of the repair after the tree (10 ps,
and 15 ps more at the 1,291 port registers and the 8 SRAM clock pins), takes the new buffers into their
domains, legalizes them and routes what moved. It found 362 endpoints under the margin and added 492
buffers, and the flow took 35 s longer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst hold, FF
     - -5.4 ps, 2 endpoints
     - +8.1 ps
   * - Worst hold, TT
     -
     - +15.4 ps
   * - Worst hold, SS
     -
     - +29.3 ps
   * - Worst setup, SS
     - +60.7 ps
     - +60.3 ps
   * - Hold buffers
     - 2,139
     - 2,631

The whole sign-off on the repaired layout (13 minutes) then failed one check of the design, the static
drop on VSS, which run 10 describes. Its other failures were open items with nothing left under them, among
them the handshake run and the register check of run 08, which the frozen RTL closed.

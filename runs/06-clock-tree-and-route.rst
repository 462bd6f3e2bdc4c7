Run 06: clock tree and first routing
====================================

This run took the eight-column placement through the planned clock tree, repair, routing and the final
stage to GDS. The clock hook places the switched clock gate at the centre of its 7,272 sinks (82.1, 81.8 um,
the nearest point beside the SRAM row), splits those sinks into four quadrants with a tap at the centre of
each, and runs a trunk of BUFx16f cells from the root buffer at the clock pin into the switched region and on
to the gate. The always-on sinks get three taps (the two halves of the south strip and the east strip) behind
a delay chain of the same cells along the south strip. The tree builder then builds below the seven taps and
on hclk.

The first tree had a trunk buffer every 45 um, and the switched sinks came out at 418 ps against the 350 ps
limit, with each trunk stage costing 25 ps. The trunk wires are short for their load, so a buffer every 80 um
costs less than the stages it saves. The trunk and tap nets were also given double width and spacing, the
clock cells were taken from the SLVT library, and the always-on branch gets as many extra stages as its mean
arrival lags the switched one. The project's clock report on the routed layout then read:

::

  clock: SS insertion delay 270.7 ps, skew 37.8 ps over flops and SRAMs
  clock: FF insertion delay 184.7 ps, skew 30.5 ps over flops and SRAMs

The first detailed route left four violations on M4 at the joint between two stacked CUSUM SRAMs, one of
them a short to VSS, and extraction refused the layout:

::

  violation type: Short
          srcs: net:u_rim/u_det/_0772_ net:VSS
          bbox = (156.8640, 60.4320) - (156.8890, 60.4560) on Layer M4

The upper SRAM's lowest pin lies 48 nm above its edge, where the lower SRAM's obstruction leaves the router
no way in. The floorplan now stands the stacked SRAMs 1 um apart, and the next route closed with no
violation. Every port is now buffered, since sign-off asks for it, and the flow adds the buffers that its
own port buffering leaves out beside the kept clamps.

Sign-off's timing groups on this layout (``--only crossings,slack,electrical,clocks``, 6 minutes):

::

  PASS  electrical   19 of 19 items passed, 129 s
  FAIL  slack        45 of 54 items passed, 130 s
        fail hold/func/FF: -0.014675 ns (at least 0), u_rim/u_ingest/ram_wdata[23]$_DFF_P_/QN to
             u_rim/u_ingest/u_ram2/u_macro/wd_in[23]; 24 of 20864 endpoints miss, by 0.1067 ns in all
  PASS  clocks       24 of 24 items passed, 364 s
  figures: period_ns=1.176 setup_slack_ns=0.054748 hold_slack_ns=-0.014675

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (run 05)
     - Routed
   * - Worst setup, SS
     - +51.3 ps, ideal clocks
     - +54.7 ps
   * - Worst hold, FF
     - -9.8 ps, ideal clocks
     - -14.7 ps, 24 endpoints
   * - clk_core insertion delay, SS
     -
     - 270.7 ps
   * - clk_core skew, SS
     -
     - 37.8 ps
   * - Router violations
     -
     - 4, then 0 with the SRAMs apart
   * - Cell and tap area
     - 7,618 um2
     - 7,733 um2

The hold misses lie at the inputs of the two SRAMs right of the gate, whose quadrant tap arrives about 35 ps
after the one that clocks their write registers, at the sample input registers and at the first flop of
scan chain 5. Hold was repaired after the tree with 10 ps in hand, which routing used up, so the next run
repairs with 25 ps. The crossing entries were missing in this run and were written from its drafts.
The flow's own drop analysis, which takes no workload, read 8.9% on VDD_AO, 2.7% on VDD_RIM and 5.8% on
VSS; sign-off's figure at the peak workload is the one that counts, and it was not run here.

Run 07: first whole sign-off
============================

The layout of run 06 was built again with hold repaired 25 ps in hand after the tree, and the whole sign-off
ran on it in 15 minutes. It passed 22 checks, among them placement, grid, routing, DRC, LVS, equivalence,
crossings, electrical, clocks, sdc and power, and failed seven:

::

  FAIL  structure    5 of 6 items passed, 39 s
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
  FAIL  slack        45 of 54 items passed, 176 s
          fail hold/func/FF: -0.010567 ns (at least 0), scan_in[5] to u_rim/u_det/rpt_word[43]$_SDFFE_PP0P_/SI;
               3 of 20864 endpoints miss, by 0.01626 ns in all
  FAIL  gatesim      16 of 18 items passed, 602 s
          fail final/test=handshakes: fails from seed3: BENCH FAIL, after: [4638000 ps] ERROR COMMIT written
               0.38 ns into a core reset was lost
  FAIL  mutants      1 of 2 items passed, 682 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  FAIL  rtl          5 of 6 items passed, 695 s
          fail registers: 160 of 9998 registers' next states differ from the RTL: u_rim.u_seqgen.chip_b[0], ...
  FAIL  ir           2 of 3 items passed, 869 s
          fail drop/VDD_AO: 3.3679 % (at most 2.4), 23.6 mV at clkbuf_leaf_12_u_ao_clk_ao_tap_east3414 (202.662, 118.53)
  ERROR record       0 of 1 items passed, 0 s

The figures were 52.1 mW at the peak interval, setup slack +56.7 ps and hold slack -10.6 ps. VDD_RIM
dropped 1.83% and VSS 2.17%, both within the 2.4% limit.

The drop on VDD_AO lies at the north end of the east strip, where the report port's registers and their
clock leaves stand. That strip has no bump of its own, so its current comes from the south strip's bumps
over about 130 um of one M9 strap 1.6 um wide. The always-on mesh now has straps of 1.7 um at half the pitch
on M8 and M9, and the VSS joints between the grids take the width that the straps on both sides share.

Hold repair at 25 ps in hand added 9,468 buffers and still left scan_in[5] short, because the first flop of
chain 5 stands in the north-east quadrant, whose tap arrives about 30 ps after the mean that the port budget
counts from. The repair now keeps 10 ps in hand everywhere and asks 15 ps more only at the SRAM clock pins and
at the 1,289 registers behind input ports, which took 2,273 hold buffers in a trial. An attempt to even out
the seven taps by adding a buffer at a time ahead of the earliest one was dropped: each buffer moved its tap
by 17 ps, more than the 12 ps spread that the placed estimate showed, while the routed spread was 36 ps.

The rtl check pairs the registers of the Gold generators wrongly: state_a and state_b are declared with bits
10 down to 1, which the netlist keeps, while the check numbers the RTL's bits from 0, so every register of
u_rim.u_seqgen and the chip outputs behind them compare against a neighbour. The layout does not change
that. The unread htrans[0] is now allowed with its reason. The failing bench
run and the mutant score belong to the function and are not changed by the layout. No row of
runs/signoff.csv exists yet, since the run was not recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hold margin 10 ps (run 06)
     - Hold margin 25 ps
   * - Worst hold, FF
     - -14.7 ps, 24 endpoints
     - -10.6 ps, 3 endpoints
   * - Worst setup, SS
     - +54.7 ps
     - +56.7 ps
   * - Hold buffers after the tree
     - about 700
     - 9,468
   * - Utilization
     - 53.3%
     - 55.5%
   * - clk_core insertion delay and skew, SS
     - 270.7 ps, 37.8 ps
     - 271.5 ps, 37.7 ps

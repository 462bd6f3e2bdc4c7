Run 43: the first whole sign-off of rid_lp
==========================================

``make DESIGN=rid_lp signoff`` ran on the layout of run 42's pass G (commit 709e069) twice. The first run
(``SIGNOFF_FLAGS=--record``) wrote the level's 19 figures to ``runs/signoff.csv`` and failed two faults, whose
checks did not fit the derivative:

* ``sample_sram_mirrored``: the floorplan check of the placed layout failed without the fault, at 51.10%
  utilization against rid's 54% +- 2 points. The outline leaves 10.6% of the logic for the gated tree, which
  placement does not yet hold, so the check now takes the design's tree share and holds the placed layout to
  52.0% +- 2 points; run without it, it fails as before.
* ``clock_leaf_stretched``: the fault looked for the tree builder's leaf nets, which ``rid_lp`` has none of. It now
  takes the gated nets as leaves and stretches one 40 times (12 times took it only 1.8 ps over the skew limit,
  40 times to 307.5 ps of skew).

The second run, at commit 2534885 with the record in place, ended::

  SIGNOFF PASS rid_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

every item passing in the modes ``func``, ``rim_off`` and ``shift`` at SS, TT and FF, the 12 faults, the goals
on power and on the interval's length, and the record of 21 figures among them. A third fault joined after it,
``sram_gate_test_enable_high``, which plants the one survivor of the mutant draw that ``rid`` does not have;
``signoff run signoff/rid_lp.toml --only faults`` then caught all 13. The own checks, the hand-off views and the
view and power-intent checks passed on the same layout. ``tb/pending`` needed no row, and no violation was
left for an ECO stage on the routed database: the flow's last repair (slew on the global routes, run 42)
already closed the one electrical miss.

Power
-----

Sign-off's power at the peak interval (118,204 to 118,286 ns of the sustained run, 70 cycles) is 32.675 mW
against the goal of 33 mW, the SRAM estimates of 6.8 mW included. ``make power-table POWER_LEVEL=rid_lp`` splits
it, and release 1.2's table of run 42 stands beside it:

.. list-table::
   :header-rows: 1

   * - Class, peak interval
     - Release 1.2 (mW)
     - ``rid_lp`` (mW)
     - Change (mW)
   * - SRAM abstracts
     - 19.455
     - 3.782
     - -15.673
   * - SRAM estimates
     - 6.800
     - 6.800
     - 0
   * - flops
     - 13.291
     - 9.576
     - -3.715
   * - clock gates (1 and 1,058 cells)
     - 0.002
     - 3.268
     - +3.266
   * - clock buffers and inverters (281 and 173 cells)
     - 4.894
     - 2.593
     - -2.301
   * - other logic
     - 7.153
     - 6.657
     - -0.496
   * - total
     - 51.593
     - 32.675
     - -18.918

Leakage is 1.175 mW (1.119 mW in release 1.2). The gates' own power is 3.268 mW: 1.438 mW internal and 1.785 mW
of switching, which is the charge of the registers' clock pins and wires below them, and 0.045 mW of leakage.
The clock network in all (sign-off's ``clock_power_mw``) draws 5.860 mW, against 4.896 mW.

.. list-table::
   :header-rows: 1

   * - Unit, peak interval
     - Release 1.2 (mW)
     - ``rid_lp`` (mW)
   * - ``u_ao``
     - 2.782
     - 1.597
   * - ``u_iso``
     - 0.004
     - 0.006
   * - ``u_rim.u_ingest``
     - 14.539
     - 7.948
   * - ``u_rim.u_seqgen``
     - 0.410
     - 0.487
   * - ``u_rim.u_corr``
     - 9.185
     - 8.739
   * - ``u_rim.u_qf``
     - 6.399
     - 7.828
   * - ``u_rim.u_det``
     - 13.496
     - 4.771
   * - the rest, the upper clock tree
     - 4.780
     - 1.298

The units follow the cells' names, and the router names a buffer after the module of its loads, so most of the
taps, stems and branches stand under ``u_rim.u_qf`` and not under the rest (1.280 mW of clock buffers there).

The SRAM abstracts charge a disabled macro's clock edge at the full access energy, so gating the macros saves
15.67 mW in this model; a real memory draws less while disabled, and saves less. The registers and the clock
tree save 2.75 mW between them (flops -3.715 mW, gates and clock buffers +0.965 mW), and the other logic
0.50 mW. 4,475 flops never change their output in the interval and draw 2.132 mW, against 4.321 mW in
release 1.2; most of that is now clock power of registers without an enable, such as the ingest write path
(256 flops, 0.27 mW) and the detector's threshold and window pipelines (192 flops, 0.21 mW), and of
``u_cfg.bank0``, ``bank1`` and ``active_seed`` (800 flops, 0.85 mW), which synthesis did not gate.

One whole window of 65,536 cycles takes 2,262.4 nJ (a mean of 29.35 mW), against 3,726.9 nJ in release 1.2
(-39.3%): SRAM abstracts 276.6 nJ, SRAM estimates 524.1 nJ, flops 657.4 nJ, gates 245.8 nJ, clock buffers
199.8 nJ, other logic 358.6 nJ, of which 90.8 nJ leakage. The same method gave the peak interval 25.949 mW
without the estimates, against sign-off's 25.875 mW.

Timing, clocks and the rest
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup at SS, ``func`` and ``rim_off``
     - +38.7 ps (lane 1's partial product), +216.4 ps to ``smp_ready``
   * - hold, ``func`` and ``rim_off``
     - +7.2 ps at FF, +15.5 ps at TT, +29.4 ps at SS
   * - ``shift``
     - setup +858.8 ps at SS, hold +7.8 ps at FF
   * - clock-gating checks at the 1,058 gate enables
     - setup +106.6 ps at SS, hold +46.9 ps at FF (the project's run of the routed netlist with the
       constraints' 5% derates; sign-off times them as register paths)
   * - clock tree, own report over every ``clk_core`` sink
     - 305.4 ps and 62.2 ps at SS, 207.2 ps and 47.7 ps at FF
   * - clock tree, sign-off
     - mean ``clk_core`` arrival 273.9 ps at SS, 45.8 ps of skew, port skew 24.8 ps of 58.8, slew 24.6 ps at TT
   * - SLVT share
     - 10.9%
   * - static IR drop at 32.675 mW
     - VDD_AO 0.52%, VDD_RIM 0.92%, VSS 0.67%
   * - utilization, outline
     - 53.70%, 208.656 x 149.04 um (31,098.1 um2)
   * - cells
     - 36,636 synthesized, 45,458 placed
   * - DRC, LVS, routing
     - clean, 0 router violations
   * - coverage, mutants
     - 100% of 699 lines and 306 branches; 26 of 30 (86.7%) and 20 of 20
   * - equivalence with the synthesized netlist
     - every output, register, clock, reset and macro input; 529 of 31,014 compare points of the RTL proof on
       20,000 random cycles

The mutant draw of ``rid_lp`` has four survivors, against three in ``rid_eco1``: the three of ``rid`` and an SRAM
gate's test enable stuck at 1 (``u_rim/u_ingest/u_ram2/u_cg/u_icg``), which lets every clock edge reach the macro
and shows at no port. The survivor testbench's SRAM clock check catches it (``sram clock: u_rim.u_ingest.u_ram2
clocked with ce x``), and sign-off plants it as a fault.

Not checked or weak
-------------------

* In ``shift`` sign-off traced ``clk_core`` to 5,663 register clock pins, the registers behind the gates of
  synthesis (closed in run 44, which changed the open gates' enable): the open gates' enable is the inverse of ``scan_en``, a constant 0 in that mode, and the timer stops
  the clock there although the test enable passes it. The shift timing of the 4,353 registers behind open gates
  is therefore not judged by sign-off in ``shift``; their scan inputs are timed in ``func`` (hold at the ``SI``
  pins), and the scan-shift check shifted every chain through them.
* The one-library check of ``rid_lp``'s views beside the released levels' did not run.
* The SRAMs are abstract macros, so their power, timing and share of the drops are estimates, and the macros'
  saving is larger in the model than in a real memory.
* The activity comes from simulations without cell delays, so glitch power is left out.

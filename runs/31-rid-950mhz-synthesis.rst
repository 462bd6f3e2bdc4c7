Run 31: synthesis of rid_950mhz at 1.052 ns
============================================

The speed grade ``rid_950mhz`` is release 1.2's RTL with ``clk_core`` at 1.052 ns, reached without any
change to the RTL. Its first synthesis (``make DESIGN=rid_950mhz synth``, with the settings of ``rid``) gave
45,914 cells against the 44,050 of the patched RTL at 850 MHz, and under ideal clocks a worst setup slack of
-81.7 ps with a total of -7,805 ps. Placed at SS, the same netlist missed by 78.2 ps:

::

  rid: func     setup  clk_core       -78.2      -3041.6      126
  rid: rim_off  setup  clk_core       -78.2      -3041.6      126

Cause
-----

Synthesis judged its build by its own layout estimate, which counts no OCV derate and aims at the whole
period, and by that estimate the clock was met with 4 ps to spare. It therefore stopped where the cheapest
adders still fitted. The 26-bit accumulate of each correlator port became a ripple of full adders into a short
carry network, behind the complex swap select, which fans out to 34 multiplexer pins. The lanes' partial
products came out as radix-4 rows summed by chains of full adders. Placed timing applies the 5% late derate
of the constraints on top of the 35 ps uncertainty, and the paths between registers lost the rest there.

The failing endpoints by class were as follows. The synthesis figures are timed with ideal clocks and
fan-out wires before repair. The placed figures come from ``make layout-timing`` after setup repair.

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesis, below 0 / below -53 ps
     - Synthesis, worst
     - Placed, below 0 / below -53 ps
     - Placed, worst
   * - Correlator accumulate
     - 187 / 27
     - -81.7 ps
     - 87 / 12
     - -78.2 ps
   * - Lane partial products
     - 82 / 7
     - -60.8 ps
     - 32 / 0
     - -50.8 ps
   * - Lane products and accumulators
     - 7 / 0
     - -6.6 ps
     - 7 / 2
     - -65.8 ps
   * - Other
     - 0 / 0
     - +3.0 ps
     - 0 / 0
     - +32.0 ps

Fix
---

Synthesis of ``rid_950mhz`` now builds with margin for what placed timing adds. The settings stand in
``tools/synth.tcl`` and apply only when the top is ``rid_950mhz``, so ``rid`` and ``rid16`` keep the netlists
of their releases. The settings were added one at a time:

1. The estimate counts a 5% derate on paths between registers, the same as the OCV of placed timing and
   sign-off. The correlator adders were rebuilt with wider carry networks, and the correlator class cleared
   at synthesis.
2. The estimate aims at 95% of the period, which leaves room for placement wires and for the fan-out that
   repair buffers later. This took the last lane partial products off the failing list.
3. Synthesis builds at high effort, which also builds at medium and keeps the better result. On top of the
   first two settings it gave 2,214 fewer cells and 19.6 ps more placed slack.

High effort alone was worse, with a synthesis slack of -213.3 ps, because it optimized an estimate that was
already met. A derate of 8% or 10%, and an aim of 90%, met the clock at synthesis too, but with 200 to 400
more cells. They were not placed.

Every placement used the grade's floorplan, derived from its own netlist, and ran with 6 threads
(``make DESIGN=rid_950mhz LAYOUT_BUILD=build/rid_950mhz/study/NAME-layout LAYOUT_NETLIST=... place
layout-timing``). The synthesis runs are in ``build/rid_950mhz/study/NAME``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Default (``base``)
     - Derate 5% (``derate5``)
     - and aim 95% (``derate5_aim95``)
     - and high effort (``derate5_aim95_high``)
   * - Cells, synthesized
     - 45,914
     - 45,078
     - 45,720
     - 43,506
   * - Worst slack and total, synthesis
     - -81.7 ps, -7,804.7 ps
     - -41.8 ps, -328.9 ps
     - +29.7 ps, 0
     - +27.0 ps, 0
   * - Worst slack and total, placed at SS
     - -78.2 ps, -3,041.6 ps
     - -44.7 ps, -194.0 ps
     - -8.6 ps, -8.6 ps
     - +11.0 ps, 0
   * - Failing endpoints, placed
     - 126
     - 14
     - 1
     - 0
   * - SLVT share, synthesized
     - 9.2%
     - 7.0%
     - 7.9%
     - 6.7%
   * - Cells, placed
     - 49,440
     - 48,074
     - 48,564
     - 46,423

The cell counts are those of ``scripts/count_cells.py``, which leaves out the 8 SRAMs. The placed counts
include scan, spares and repair buffers. ``func`` and ``rim_off`` gave the same setup figures in every run.

Result
------

With the chosen settings the placed design meets ``clk_core`` at SS with 11.0 ps to spare, against a
target of -53 ps at placement:

::

  rid: func     setup  clk_core        11.0          0.0        0
  rid: rim_off  setup  clk_core        11.0          0.0        0
  vt: SLVT share 6.7%, limit 25%

The worst placed path runs from ``u_rim/u_corr/g_group[1].group_diff[51]`` to ``acc[181]`` of column 0 in
group 1. It holds 13 full adders in two ripples ahead of the carry network, which synthesis still chose because
it fitted the aim. The other classes have more room. Endpoints with less than 50 ps of placed slack are 12
correlator accumulators, 4 lane partial products (worst +41.6 ps), and 3 others (the ingest read data
into ``source_diff``, worst +20.1 ps). The lane products and accumulators have at least +79.0 ps.

Cells per unit, counted by ``scripts/count_cells.py``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Patched RTL, 850 MHz
     - 950 MHz, default
     - 950 MHz, chosen
   * - ``u_ao``
     - 10,079
     - 9,239
     - 8,537
   * - ``u_iso``
     - 84
     - 83
     - 86
   * - ``u_rim.u_ingest``
     - 1,263
     - 1,263
     - 1,258
   * - ``u_rim.u_seqgen``
     - 553
     - 553
     - 553
   * - ``u_rim.u_corr``
     - 18,630
     - 20,960
     - 19,241
   * - ``u_rim.u_qf``
     - 11,144
     - 11,421
     - 11,474
   * - ``u_rim.u_det``
     - 2,282
     - 2,380
     - 2,342
   * - Rest of the top and ``u_rim``
     - 15
     - 15
     - 15
   * - Total
     - 44,050
     - 45,914
     - 43,506

The floorplan derives the outline from 54% utilization of the chosen netlist in a 1.4:1 rectangle:

::

  Core area at 54%: (7844.0 cells + 8426.9 SRAM + 163.3 taps) / 0.54 = 30433.8 um2
  Die 209.412 x 149.58 um (ratio 1.400), core 207.252 x 147.42 um, margins 1.08 and 1.08 um

The die is 31,324 um2. The default netlist gave 210.168 x 150.12 um (31,550 um2). The placed design passed
the floorplan check with 0 failures: regions, supplies, isolation, pin sides, macros and eight scan chains.

The equivalence check ran on the chosen netlist as ``make DESIGN=rid_950mhz equiv`` runs it
(``tools/equiv.sh`` in the grade's source copy). It exited 0 with the verdict equivalent, with ``scan_en``
held at 0 and the 8 SRAMs compared at their pins. The edited synthesis script gives the digest
``a23aaaead35784917304237c5ce0e8dddedd22e658bb165f7af1049fa3f59aa5`` for ``rid`` and
``9574ce56ec3e0c41ca9b1e499e80fcb28833583c04fd54eb220f6fec6f350a9d`` for ``rid16``, the same as their
release netlists, and ``e9f1445ec9349944580ffcfd140b145452e5730f12cbaee3bae9211884fd5553`` for ``rid_950mhz``.

What failed or was not checked
------------------------------

``make DESIGN=rid_950mhz place`` stops at its first step, because the layout flow reads a copy of
``constraints/rid_950mhz/rid_950mhz.sdc`` in its results folder, where that file's relative path to
``constraints/rid.sdc`` does not resolve. The placements of this run therefore read a file outside the
repository that sets ``::rid_core_period`` to 1052 and reads ``constraints/rid.sdc`` by its absolute path.
The grade's layout constraints need a fix before its own layout runs.

Only placement was run. The clock tree, routing, hold repair and sign-off were not. Hold at FF was -1.6 ps
at one endpoint after placement, before the hold repair that follows the clock tree. The 11.0 ps of setup
slack has yet to absorb the skew of a real tree and routed parasitics. The correlator accumulators are the
first paths that will miss. If they do, the next run should give the correlator bank placement room or
take more SLVT on those adders (6.7% leaves ample room under 25%), before synthesis margin is raised
further. Each setting was placed from a single seed, so the run-to-run spread of placement (about 6 ps in
run 12) is not measured. The placed SLVT share (5.1%) was counted from the placed DEF by a study script,
not by ``make vt-share``.

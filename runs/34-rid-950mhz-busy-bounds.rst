Run 34: rid_950mhz with the busy bounds derived from both periods
=================================================================

Run 32 failed ``test=regs`` on the RTL and on both netlists because the testbench held STATUS.COMMIT_BUSY
and CLEAR_BUSY to ``rid``'s 13 to 21 ``hclk`` cycles as constants, while the RTL gives 12 to 21 with
``clk_core`` at 1.052 ns. The bits clear through a four-phase handshake to ``clk_core`` and back and a
snapshot round after it, so their length follows the ratio of the clocks. The interface document now derives
both bounds from the two periods (Interface of rid, Status snapshot and CLEAR), the bench computes them from
``+period_ns`` and ``+hclk_ns`` at its first ``hclk`` edge (commit 2c09939, ``tb/rid_tb.sv`` lines 1264 to
1311), and ``scripts/busy_bounds.py`` computes the same outside the bench for ``make busy-range``. No RTL and
no layout file changed.

This run is ``make DESIGN=rid_950mhz signoff SIGNOFF_FLAGS=--record`` at commit aa1af30 on the layout of
run 32, whose routed DEF (``e77f934b...``) and database (``ade11041...``) were unchanged, followed by the own
checks and the hand-off views.

::

  FAIL  lock         2 of 3 items passed, 0 s
          fail files: 1 of 7 locked files are missing or changed: tb/rid_tb.sv
  PASS  bench        16 of 16 items passed, 581 s
  PASS  coverage     3 of 3 items passed, 986 s
  PASS  gatesim      24 of 24 items passed, 1164 s
  PASS  mutants      2 of 2 items passed, 1239 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       12 of 12 items passed, 267 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL rid_950mhz (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna,
  rebuilt, levels, record

Every item but the lock passed. The lock fails because the bench in ``tb/`` now differs from its locked copy.
Sign-off refuses a pending row on the lock (``the lock can't be left open``, with or without a ``tool:``
reason), so the item cannot stand open in ``signoff/pending`` and the verdict is FAIL until the lock takes the
mended bench. The record wrote the 19 figures of run 32 again, so ``runs/signoff.csv`` did not change.

Busy bounds
-----------

``make DESIGN=rid_950mhz busy-range`` at commit b8c5160, on the grade's register slave, sweeps 200 phases of
``clk_core`` against ``hclk`` with 64 writes to COMMIT and to CLEAR at each, and requires the shortest and
longest lengths to equal the derived bounds:

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - Derived
     - COMMIT_BUSY measured
     - CLEAR_BUSY measured
   * - 1.176 ns
     - 13 to 21
     - 13 to 21
     - 13 to 21
   * - 1.052 ns
     - 12 to 21
     - 12 to 21
     - 12 to 21
   * - 0.95 ns
     - 11 to 18
     - 11 to 18
     - 11 to 18
   * - 1.40 ns
     - 14 to 21
     - 14 to 21
     - 14 to 21

The derivation was written from the handshake and checked against 1.176 and 1.052 ns; 0.95 and 1.40 ns were
not used to write it. A derivation that gives each leg its own worst phase agrees at 1.176, 1.052 and
1.40 ns but gives 21 at 0.95 ns, and the sweep fails on it (fault ``busy_bounds_independent_legs``). The
four periods take under 3 s.

Two checks were seen to fail on bad inputs before the run:

- One more synchronizer stage on the ``hclk`` side of the acknowledge (fault ``ack_sync_extra_stage``) made
  ``test=regs`` fail at 1.176 ns (``CLEAR_BUSY stayed 1 for 22 hclk cycles, outside 13 to 21``,
  ``COMMIT_BUSY stayed 1 for 23``) and at 1.052 ns (22 cycles for each against 12 to 21), in simulations of
  the RTL of ``rid`` run by hand with that one change. In this run sign-off planted it in the grade and caught
  it in ``bench:run/test=regs``.
- The bench's bounds equal those of ``scripts/busy_bounds.py`` at 0.86, 0.91, 0.95, 1.0, 1.052, 1.09, 1.176,
  1.2, 1.33 and 1.40 ns (``test=regs`` run by hand at each ``+period_ns``).

Verification at 950 MHz
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``rid_eco1`` at 1.176 ns (run 29)
     - ``rid_950mhz`` at 1.052 ns (run 32)
     - ``rid_950mhz`` at 1.052 ns (this run)
   * - Bench, twelve runs
     - 16 of 16 items
     - 15 of 16, ``test=regs`` failed
     - 16 of 16 items
   * - Gate-level, both netlists
     - 24 of 24 items
     - 22 of 24, ``test=regs`` failed on each
     - 24 of 24 items
   * - Coverage, lines and branches
     - 100% and 100% (699 and 306)
     - not run
     - 100% and 100% (699 and 306)
   * - Mutants, all and control
     - 90% and 100% (27 of 30, 20 of 20)
     - not run
     - 90% and 100% (27 of 30, 20 of 20)
   * - Faults
     - 8 of 8
     - 10 of 10
     - 12 of 12

The three survivors are those of ``rid_eco1``'s draw: 14 (the clamp of ``win_start`` held open), 18
(``test_mode`` held low at the switched clock gate's SE pin) and 27 (bit 0 of a column's ``move`` held low).
The survivor testbench of the grade's sources catches each, and sign-off plants all three as faults
(``window_start_clamp_open``, ``rim_clock_gate_test_enable_low``, ``last_column_move_stuck``), all caught.

Layout and own checks
---------------------

Every figure of the layout equals run 32's: setup +19.3 ps at SS in ``func`` and ``rim_off``, hold +5.8 ps
at FF, power 58.15 mW over 105,560 to 105,634 ns, static drops of 0.72% on VDD_AO, 1.49% on VDD_RIM and
1.27% on VSS. The goals now include the die area: 31,324 um2 against 31,250 to 31,400 um2. The own checks
passed on the same layout (scan shift, power sequencing, clock report, SLVT share, routed floorplan at
54.22%, spares, survivors), and the IR maps were drawn again. The hand-off views were not written again,
since their inputs had not changed; the view check and the one-library check of run 33 stand for them.

Not run here: CI, and the other levels, which run 35 covers.

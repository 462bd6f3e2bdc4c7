Run 37: every level with the locked testbench again
===================================================

Sign-off does not let the lock item stand open, so with the mended testbench of commit 2c09939 every level
failed on the lock and CI failed with it (runs 34 to 36). Commit 3b9a80d made ``tb/rid_tb.sv`` equal to its
locked copy again, with the busy bounds 13 and 21 as constants, and the open items moved to ``tb/pending``,
the project's copy of the locked list (commits c1a7525 and 8071a79). This run is ``make signoff`` with no
``DESIGN`` at commit c1a7525, in the work tree's build folder at 8 threads, under the release bars, and then
``signoff run signoff/rid_950mhz.toml`` without them at commit 8071a79, so that the grade's open items stand
under their rows. Only the documents changed between the two commits besides ``tb/pending``.

::

  SIGNOFF PASS rid: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rid_eco1: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS rid16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF FAIL rid_950mhz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, faults;
  not applicable: frozen, antenna, rebuilt, levels                                  (release bars, c1a7525)
  SIGNOFF OPEN rid_950mhz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, faults;
  not applicable: frozen, antenna, rebuilt, levels                                  (8071a79)

``rid``, ``rid_eco1`` and ``rid16`` pass under the release bars with the digests of their releases, the
lock among their items. The grade fails the release bars, which allow nothing open, and ends SIGNOFF OPEN
without them; every failing item is one of the six rows of ``tb/pending``:

- ``bench:run/test=regs``: ``COMMIT_BUSY stayed 1 for 12 hclk cycles, outside 13 to 21`` (two of 24
  trials); the other 15 items pass.
- ``gatesim:synth/test=regs`` and ``gatesim:final/test=regs``, the same on both netlists; 22 of 24 pass.
- ``coverage`` and ``mutants`` do not run, since ``test=regs`` does not pass with no mutant on.
- ``faults:ack_sync_extra_stage``: ``bench:run/test=regs fails without the fault too, so it can catch
  nothing``. The grade's other 11 faults were caught. The first run had no row for this fault and failed on
  it outside the release bars too, so the row was added in 8071a79.

.. list-table::
   :header-rows: 1

   * - Level
     - Routed DEF
     - Database
     - Bench
     - Gate-level
     - Coverage, lines and branches
     - Mutants, all and control
     - Faults
   * - ``rid`` 1.1
     - ``f6c30758...``
     - ``451b70fc...``
     - 15 of 15
     - 22 of 22
     - 100%, 100%
     - 90%, 100%
     - 11 of 11
   * - ``rid_eco1`` (1.2)
     - ``c7923daf...``
     - ``fc9545f1...``
     - 16 of 16
     - 24 of 24
     - 100%, 100%
     - 90%, 100%
     - 8 of 8
   * - ``rid16`` 1.0
     - ``d9827b86...``
     - not compared
     - 15 of 15
     - 22 of 22
     - 100%, 100%
     - 93%, 100%
     - 11 of 11
   * - ``rid_950mhz``
     - ``e77f934b...``
     - ``ade11041...``
     - 15 of 16, ``test=regs`` open
     - 22 of 24, ``test=regs`` open on both
     - not run, open
     - not run, open
     - 11 of 12, one open

The figures of every level equal those of runs 34 and 35, and each record check passed: for the grade
setup +19.3 ps and hold +5.8 ps, 58.15 mW, a die area of 31,324 um2 (goal met), and drops of 0.72%, 1.49%
and 1.27% on VDD_AO, VDD_RIM and VSS. The change's start, configuration and change-list checks and ``make
eco-checks`` passed, and each level's own checks passed (scan shift, power sequencing, clock report, SLVT
share, routed floorplan, spares, survivors). The hand-off views of each level were current, so their view,
power-intent and one-library checks kept the results of run 35. ``make`` ended with status 2, from the
grade's release run alone.

Run 38: rid_950mhz with the mended testbench taken from the lock
================================================================

The lock now holds the testbench of commit 2c09939, whose busy bounds of COMMIT and CLEAR follow both clock
periods (``tb/rid_tb.sv`` lines 1264 to 1311), and commit 0c290db copied it into the project, so that
``tb/rid_tb.sv`` equals its locked copy again. ``signoff lock`` gave LOCK PASS on it.

This run is ``make DESIGN=rid_950mhz grade-sources`` and then ``make DESIGN=rid_950mhz signoff`` under the
release bars, on commit 0c290db with ``tb/pending`` taken out of the work tree (the commit that records this
run takes it out), in the work tree's build folder at 8 threads, on the layout of run 32: routed DEF
``e77f934b...`` and database ``ade11041...``, both unchanged. It took 1,303 s, the own checks and the hand-off
included, and ``make`` ended with status 0.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        16 of 16 items passed, 152 s
  PASS  coverage     3 of 3 items passed, 408 s
  PASS  gatesim      24 of 24 items passed, 632 s
  PASS  mutants      2 of 2 items passed, 687 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       12 of 12 items passed, 259 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS rid_950mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every item passed in the modes ``func``, ``rim_off`` and ``shift`` at SS, TT and FF, the lock among them. The
six rows that ``tb/pending`` held for the grade (run 37) now have nothing failing under them:

- ``bench:run/test=regs``: the bench passed 16 of 16 items.
- ``gatesim:synth/test=regs`` and ``gatesim:final/test=regs``: 24 of 24 items on both netlists.
- ``coverage``: 100% of 699 lines and 100% of 306 branches of the patched RTL.
- ``mutants``: 27 of 30 caught (90%, at least 85) and 20 of 20 of the control logic (100%, at least 70).
  The survivors are the three of ``rid_eco1`` and run 34: the clamp of the window start pulse held open, the
  switched clock gate's test enable held low and bit 0 of ``move`` in column 3 of group 1 held low.
- ``faults:ack_sync_extra_stage``: caught, with the other 11 of the grade's 12 faults.

So the list is empty, and the commit that holds this record removes ``tb/pending``. The record check
compared the 21 figures of the grade's rows in ``runs/signoff.csv`` under the release bars and passed, so no
figure moved from run 34 (and run 32): setup +19.3 ps and hold +5.8 ps, 58.15 mW, a die area of 31,324 um2,
43,506 synthesized cells, 62,954 timed endpoints. The own checks passed (scan shift, power sequencing with
0 unknown in 26,507 checks, the clock report at SS and FF, the SLVT share, the routed floorplan, the spare
check and the survivor testbench), and ``make handoff`` wrote the 15 views of the grade.

``make DESIGN=rid_950mhz busy-range`` at commit 0c290db passed at 1.176, 1.052, 0.95 and 1.40 ns, in the
phase sweep and after core resets.

The other levels take the same testbench in the release run, which follows from a clean checkout.

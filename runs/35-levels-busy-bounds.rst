Run 35: rid, rid_eco1 and rid16 with the busy bounds derived from both periods
==============================================================================

The testbench's bounds of STATUS.COMMIT_BUSY and CLEAR_BUSY now follow the two clock periods (commit 2c09939).
At 1.176 ns they are 13 to 21 ``hclk`` cycles, the constants that the bench held before, so the released
levels must give the same figures with it. This run is ``make DESIGN=rid signoff`` (release 1.1 and its change
``rid_eco1``, release 1.2) and then ``make DESIGN=rid16 signoff``, both under the release bars, at commits
ff6e6f6 and 4fdd7af in the work tree's build folder, with the layouts rebuilt where their inputs had changed. The change's
layout stage ran again, because its source copy holds the bench.

::

  SIGNOFF FAIL rid (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF FAIL rid_eco1 (not signed off): 30 passed; failed: lock; not applicable: antenna, rebuilt, levels
  SIGNOFF FAIL rid16 (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels

In each, the lock fails on ``tb/rid_tb.sv`` alone (``files: 1 of 7 locked files are missing or changed``) and
every other item passes, the record among them with every figure as recorded. Sign-off refuses a pending row
on the lock, so the item cannot stand open until the lock takes the mended bench.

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
     - 100%, 100% (692, 302)
     - 90%, 100% (27 of 30, 20 of 20)
     - 11 of 11
   * - ``rid_eco1`` (1.2)
     - ``c7923daf...``
     - ``fc9545f1...``
     - 16 of 16
     - 24 of 24
     - 100%, 100% (699, 306)
     - 90%, 100% (27 of 30, 20 of 20)
     - 8 of 8
   * - ``rid16`` 1.0
     - ``d9827b86...``
     - not compared
     - 15 of 15
     - 22 of 22
     - 100%, 100% (703, 304)
     - 93%, 100% (28 of 30, 20 of 20)
     - 11 of 11

Every digest equals that of its release, and the bench, gate-level, coverage and mutant figures equal those of
runs 29 and 33. The survivors are those of the releases: 14, 18 and 27 in ``rid`` and ``rid_eco1``, 14 and 18 in ``rid16``. ``rid``'s
run also passed the change's start (``START PASS: 2 files equal their digests``), configuration (``CONFIG
PASS: 29 entries of rid carried over``) and change-list checks (``equal to the committed one``), and every
step of ``make eco-checks``, the view, power-intent and one-library checks among them.

The grade's hand-off checks, whose inputs had not changed since run 33, were run again by hand at commit
c920080 (``make DESIGN=rid_950mhz handoff-check handoff-power handoff-library`` with their stamps removed, two
minutes): the abstract, netlist and three timing views agree (307 ports, 109 clocked outputs), the layout agrees
with the power intent (77 outputs clamped), and ``LIBRARY PASS: the views of rid_950mhz, rid, rid16 stand in one
library`` (623 shared names compared, 36 views searched).

Busy bounds after a core reset
------------------------------

``make busy-range`` gained a second run at each period (commit 4fdd7af): 64 writes at each of 200 phases, each
write 0 to 13 ``hclk`` cycles after ``rst_core_n`` rises at the end of a core reset of 12 ``hclk`` cycles,
which covers the time in which STATUS.CORE_RESET falls. Every length lay within the derived bounds:

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - Derived
     - Measured after a core reset, COMMIT_BUSY and CLEAR_BUSY
   * - 1.176 ns
     - 13 to 21
     - 13 to 21
   * - 1.052 ns
     - 12 to 21
     - 12 to 21
   * - 0.95 ns
     - 11 to 18
     - 12 to 18
   * - 1.40 ns
     - 14 to 21
     - 14 to 21

With a lower bound of 13 at 1.052 ns the run fails (``COMMIT_BUSY stayed 1 for 12 to 21 hclk cycles, outside
13 to 21``). A model of the handshake in which the snapshot loop starts again at an arbitrary edge after a core
reset had suggested that a write just after the reset might see a shorter time; the simulation did not bear
this out, so the interface document states what was measured.

CI
--

A fresh clone of commit 10730f9 with no home folder ran ``.ci/run`` in 470 s, after this run: 16 steps passed and 7 failed,
each of the 7 on the lock item alone. They are the steps that run sign-off (``ci-bench``, ``early``,
``rid16-ci-bench``, ``rid16-early``, ``eco-ci``, ``rid_950mhz-ci-bench``, ``rid_950mhz-early``). The grade's
lane ran ``make busy-range`` in 6 s. An earlier clone of commit 5819329, beside the sign-off runs, gave the same
steps in 767 s.

Not run here: the release run from a clean checkout, which waits for the lock.

Run 33: every level rebuilt from a clean checkout at the head
=============================================================

A clean checkout of commit e448af6, with an empty build folder, ran ``make signoff`` for ``rid``, then
``make DESIGN=rid16 signoff`` and ``make DESIGN=rid_950mhz signoff SIGNOFF_FLAGS=`` one after another, at
8 threads. The speed grade's run leaves out ``--release``, which its open items would fail. It checks that
the work for the grade (the constraints that take the period from one variable, the flow's constraints line,
the per-design settings, the source copy and the changes to the own checks) leaves the released layouts as
they were, and that the grade's layout rebuilds from the committed files.

::

  SIGNOFF PASS rid: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rid_eco1: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS rid16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF OPEN rid_950mhz (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

The first two ran under the release bars with ``signoff/pending`` holding only the grade's rows, and the
record of each level passed (20, 20, 21 and 21 figures against ``runs/signoff.csv``). Every fault of the own
checks was caught: 11 for ``rid``, 8 for ``rid_eco1``, 11 for ``rid16`` and 10 for ``rid_950mhz``.

.. list-table::
   :header-rows: 1

   * - Level
     - Make time
     - Routed DEF
     - Database
     - Release digest
   * - ``rid`` 1.1, start of 1.2
     - 50.5 min with ``rid_eco1``
     - ``f6c30758...``
     - ``451b70fc...``
     - equal
   * - ``rid_eco1`` (release 1.2)
     - (above)
     - ``c7923daf...``
     - ``fc9545f1...``
     - equal
   * - ``rid16`` 1.0
     - 28.1 min
     - ``d9827b86...``
     - not compared
     - equal
   * - ``rid_950mhz``
     - 25.2 min
     - ``e77f934b...``
     - ``ade11041...``
     - equal to run 32's layout in the work tree

``rid``'s run also passed the change's start, configuration and change-list checks and every step of
``make eco-checks``. The grade's run passed the own checks (scan shift, power sequencing at 1.052 ns with
26,507 checks and 0 unknown, the clock report at 282.2 ps and 46.7 ps at SS, the SLVT share, the routed
floorplan at 54.22%, the spare check and the survivor testbench) and the hand-off with the one-library check
of ``rid_950mhz``, ``rid`` and ``rid16``. Its figures equal run 32's, which its record check confirms.

Not run here: CI, which ran in its own fresh clone of commit 63ed57e (22 passed, 0 failed, 417 s).

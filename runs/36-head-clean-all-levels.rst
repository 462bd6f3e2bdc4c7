Run 36: make signoff of every level from a clean checkout, under the release bars
=================================================================================

A clean checkout of commit e68d070, with an empty build folder, ran ``make signoff`` with no ``DESIGN``, which
now takes every level in turn under the release bars: ``rid`` with its change ``rid_eco1``, then ``rid16``,
then ``rid_950mhz``, at 8 threads. It is the release run that the grade waits for, made early to show that
everything it needs is in place. It cannot pass while the lock holds the earlier testbench.

::

  SIGNOFF FAIL rid (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF FAIL rid_eco1 (not signed off): 30 passed; failed: lock; not applicable: antenna, rebuilt, levels
  SIGNOFF FAIL rid16 (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF FAIL rid_950mhz (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, rebuilt,
  levels

At each level the lock fails on ``tb/rid_tb.sv`` alone, and every other item passes, the record among them.

.. list-table::
   :header-rows: 1

   * - Level
     - Routed DEF
     - Database
     - Against
   * - ``rid`` 1.1
     - ``f6c30758...``
     - ``451b70fc...``
     - equal to its release
   * - ``rid_eco1`` (release 1.2)
     - ``c7923daf...``
     - ``fc9545f1...``
     - equal to its release
   * - ``rid16`` 1.0
     - ``d9827b86...``
     - not compared
     - equal to its release
   * - ``rid_950mhz``
     - ``e77f934b...``
     - ``ade11041...``
     - equal to runs 32 to 35

``rid``'s run also passed the change's start, configuration and change-list checks and every step of ``make
eco-checks``. Each level's own checks and hand-off ran after its sign-off. For the grade these passed as
in run 34 (scan shift, power sequencing, clock report, SLVT, routed floorplan at 54.22%, spares, survivors),
with its 12 faults caught, the view and power-intent checks, and ``LIBRARY PASS: the views of rid_950mhz, rid,
rid16 stand in one library``. The grade's record check passed under the release bars.

The run took 118 minutes (7,097 s), and ``make`` ended with status 2 from the failed lock items. Under the release bars the grade needs nothing more than its limits, configuration and
files already hold; once the lock takes the mended bench, this same command from a clean checkout is its
release run.

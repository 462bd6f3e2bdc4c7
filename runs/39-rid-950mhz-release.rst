Run 39: release run of rid_950mhz 1.0, every level from a clean checkout under the release bars
===============================================================================================

A fresh clone of commit 93624d1, with an empty build folder, ran ``make signoff`` with no ``DESIGN``, which
takes every level in turn under the release bars (``--release``): ``rid`` with its change ``rid_eco1``, then
``rid16``, then ``rid_950mhz``, at 8 threads. At that commit ``tb/rid_tb.sv`` equals its locked copy, the
testbench whose busy bounds follow both clock periods, and the project has no list of open items. The run
started at 22:33:58 UTC, took 6,722 s (112 minutes) and ``make`` ended with status 0.

::

  SIGNOFF PASS rid: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rid_eco1: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS rid16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rid_950mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every item passed at every level in the modes ``func``, ``rim_off`` and ``shift`` at SS, TT and FF, the lock
and the record among them. Each layout rebuilt with the digests of its release:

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
     - equal to runs 32 to 34 and 38

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Gate-level
     - Coverage, lines and branches
     - Mutants, all and control
     - Faults
     - Record
   * - ``rid`` 1.1
     - 15 of 15
     - 22 of 22
     - 100% of 692, 100% of 302
     - 90%, 100%
     - 11 of 11
     - 20 of 20
   * - ``rid_eco1`` (1.2)
     - 16 of 16
     - 24 of 24
     - 100% of 699, 100% of 306
     - 90%, 100%
     - 8 of 8
     - 20 of 20
   * - ``rid16`` 1.0
     - 15 of 15
     - 22 of 22
     - 100% of 703, 100% of 304
     - 93%, 100%
     - 11 of 11
     - 21 of 21
   * - ``rid_950mhz``
     - 16 of 16
     - 24 of 24
     - 100% of 699, 100% of 306
     - 90%, 100%
     - 12 of 12
     - 21 of 21

The record check of each level compared its figures with its rows of ``runs/signoff.csv`` and passed, so
every figure of the grade equals run 32's (setup +19.3 ps, hold +5.8 ps, 58.15 mW, a die area of 31,324 um2,
drops of 0.72%, 1.49% and 1.27%), and those of the other levels equal their releases'.

``rid``'s run also passed the change's start (``START PASS: 2 files equal their digests``), configuration
(``CONFIG PASS: 29 entries of rid carried over``) and change-list checks, and every step of ``make
eco-checks``. After each sign-off the own checks and the hand-off ran; for the grade:

- scan shift: 8 chains intact (``SCAN PASS``); power sequencing of the routed netlist at 1.052 ns: 26,507
  checks, 945 register reads, 14 reports, 1 with LOST, 0 unknown (``POWER SEQ PASS``);
- the clock report at SS and FF, the SLVT share, the routed floorplan (54.22%), the spare check and the
  survivor testbench passed;
- ``make handoff`` wrote the 15 views into ``build/rid_950mhz/handoff/`` with ``SHA256SUMS``: the GDS
  (library ``rid_950mhz``), the LEF abstract with 12 bump sites of 209.412 x 149.58 um, both netlists, the
  SPEF, the Liberty of SS, TT and FF (307 pins and 109 clocked outputs each), the SDC of the three modes, the
  UPF and the three IR maps; the view check and the power-intent check passed;
- ``LIBRARY PASS: the views of rid_950mhz, rid, rid16 stand in one library``: 623 shared names compared, 36
  views searched for another block's name, every GDS structure that two blocks share by name equal, and
  each corner timed with the three blocks together and alone with equal slack.

The IR maps were drawn from this run's sign-off of each layout (``ir_map: sign-off run on this layout,
verdict PASS``).

This run is the release run of ``rid_950mhz`` 1.0. Only documents changed between commit 93624d1 and the
commit tagged ``rid_950mhz-v1.0``.

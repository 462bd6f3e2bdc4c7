Run 19: rid16 with its die-area goal, the one-library check and a record run
============================================================================

``make signoff DESIGN=rid16 SIGNOFF_FLAGS=--record`` on the sources of commit 30f849f, in the build folder of
run 17, whose layout inputs had not changed, so the layout was not run again. Since run 17 the
specification's limits hold rid16's outline as a goal on the die area (36,400 to 36,550 um2), the hand-off
writes ``rid16.gds`` with the GDS library name ``rid16``, ``make handoff-library DESIGN=rid16`` reads both
designs' views together, and the sign-off plants three faults in that check. ``make signoff DESIGN=rid16``
first built ``rid``'s views, with ``rid``'s own make, in ``build/rid``, whose layout equals that of release
1.0 of ``rid`` (run 18).

A first attempt with ``--release --record`` stopped at once: sign-off writes the record only in a run of its
own (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). The
run below used ``--record`` alone.

::

  PASS  ir           3 of 3 items passed, 792 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       8 of 8 items passed, 63 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rid16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SCAN PASS
  POWER SEQ PASS
  CLOCK PASS
  VT PASS
  handoff: 15 views in build/rid16/handoff

The 19 figures that it wrote equal those of run 16, so ``runs/signoff.csv`` did not change. The goals now
include the die area, 36,497 um2. The eight faults that ran (the release fault of the power-sequencing run
runs only under ``--release``) include the three new ones of the one-library check, and each was caught:

* ``gds_structure_clash``: the first box of ``VIA_VIA12`` in ``rid16.gds`` grown by 4 units, caught as
  ``GDS structure VIA_VIA12 of rid16 and rid has one name and differs``;
* ``liberty_library_clash``: the TT library of rid16 renamed ``rid_TT``, caught as ``Liberty library rid_TT
  of rid16 and rid has one name and differs``;
* ``parasitics_name_rid``: the SPEF's ``*DESIGN`` set to ``rid``, caught as ``rid16.spef names rid``.

The one-library check on the same views, before this run and with the same inputs (its stamp did not change,
so the run did not repeat it), printed::

  library: rid16 and rid: 211 GDS structures of one name, 211 of them equal; 20 only in rid16, 27 only in rid
  library: 212 names shared between rid16, rid compared, 24 views searched for another block's name
  library: one layout of 259 structures, 2 blocks under rid16_rid_library, written to build/rid16/library/library.gds
  library: SS rid16_clk_core setup slack 430.390 ps over 214 endpoints, the same beside the other blocks as alone
  library: FF rid16_clk_core hold slack 55.420 ps over 212 endpoints, the same beside the other blocks as alone
  library: SS rid_clk_core setup slack 418.190 ps over 214 endpoints, the same beside the other blocks as alone
  library: FF rid_clk_core hold slack 50.410 ps over 212 endpoints, the same beside the other blocks as alone
  LIBRARY PASS: the views of rid16, rid stand in one library

These slacks have no delay outside the block and include the asynchronous inputs, so they only show that
both views time alike with and without the other; the port budgets are judged by each block's sign-off.
Before rid16's GDS view took its own library name, the same check failed on the views of run 17 with
``the layouts of rid and rid16 both carry the GDS library name LIB``.

The power of each rail over the peak interval of the sustained run, from this run's power report
(``make rail-power DESIGN=rid16``): VDD_AO 3.93 mW, VDD_RIM 57.65 mW, 61.58 mW in all. For ``rid`` (run 18),
VDD_AO 3.87 mW, VDD_RIM 47.75 mW, 51.62 mW in all. Before the script added the specification's estimate of
each SRAM's power, it stopped on run 18 with ``the rails add up to 44.819 mW, the report to 51.619 mW``.

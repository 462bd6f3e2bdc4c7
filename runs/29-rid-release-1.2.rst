Run 29: release 1.2 of rid, clean checkout
==========================================

A clean checkout of commit 11f803a, with its build folder a new empty folder, ran ``make signoff`` in one go
in 57 min 1 s. It rebuilt the model and cases, synthesis and its equivalence proof, release 1.1's layout to
GDS, ``rid``'s and ``rid16``'s hand-off views, the patched copy of the sources, its synthesis and the change's
layout stage, and then signed off both levels under the release bars::

  PASS  mutants      2 of 2 items passed, 769 s
  PASS  ir           3 of 3 items passed, 890 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       11 of 11 items passed, 249 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rid: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  frozen       16 of 16 items passed, 156 s
  PASS  equiv        6 of 6 items passed, 168 s
  PASS  drc          3 of 3 items passed, 639 s
  PASS  mutants      2 of 2 items passed, 670 s
  PASS  ir           3 of 3 items passed, 793 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       8 of 8 items passed, 301 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rid_eco1: 31 passed; not applicable: antenna, rebuilt, levels

``signoff/pending`` is empty. The own checks then passed on both layouts: ``make checks`` and ``make handoff``
on release 1.1's, and on the change's::

  START PASS: 2 files equal their digests
  CONFIG PASS: 29 entries of rid carried over
  change list: equal to the committed one
  SCAN PASS
  power_seq: ID 52494402
  power_seq: 3155.2 ns, DROPPED 2, LOST set on the head report
  power_seq: 26916 checks, 1046 register reads, 14 reports, 1 with LOST, 0 unknown
  clock: SS insertion delay 271.2 ps, skew 35.9 ps over flops and SRAMs
  clock: FF insertion delay 187.9 ps, skew 32.6 ps over flops and SRAMs
  vt: SLVT share 7.0%, limit 25%
    PASS  utilization      16507 of 30330 um2, 54.43% (target 54% +-0.5%)
    PASS  used         7 spares joined as the change list says, their other inputs tied and outputs open
  SPARES PASS
  SURVIVORS PASS
  views: abstract, netlist and 3 timing views agree
  power: spares by domain and rail: PD_AO on VDD_AO 110 cells (7 used) and 10 ties, PD_RIM on VDD_RIM 352 cells (0 used) and 32 ties
  power: the layout agrees with the domains, rails and isolation of the power intent
  LIBRARY PASS: the views of rid, rid16 stand in one library

The routed databases of this run have the digests of those built in the repository's work tree (runs 27 and
28), all at 8 threads:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``6_final.def``
     - ``6_final.odb``
   * - ``rid`` 1.1, the change's start
     - ``f6c30758...``
     - ``451b70fc...``
   * - ``rid`` 1.2 (``rid_eco1``)
     - ``c7923daf...``
     - ``fc9545f1...``
   * - ``rid16`` 1.0
     - ``d9827b86...``
     - not compared

Every figure of both levels equals its record (runs 24 and 27). The RTL check of ``rid_eco1`` left 527 of
31,006 compare points on random cycles, and the DRC deck ran on 63 of 315 windows in each level.

Run 20: release 1.0 of rid16 from a clean checkout
==================================================

A fresh clone of commit 644787d, with an empty build folder, ran ``make signoff DESIGN=rid16`` in one go, in
29 minutes 22 seconds with 8 threads for each layout. It rebuilt the model and its cases, the bench check,
synthesis and its equivalence proof, the layout to GDS and the hand-off views of ``rid16``, then, for the
one-library step, ``rid``'s layout and views by ``rid``'s own make in ``build/rid``. It ran the whole sign-off
under the release bars (``--release``), the project's own checks, the IR maps and the hand-off checks, the
one-library check among them. ``signoff/pending`` was empty.

::

  PASS  ir           3 of 3 items passed, 861 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       9 of 9 items passed, 219 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS rid16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SCAN PASS
  POWER SEQ PASS
  clock: SS insertion delay 285.9 ps, skew 40.3 ps over flops and SRAMs
  clock: FF insertion delay 192.1 ps, skew 28.1 ps over flops and SRAMs
  vt: SLVT share 6.1%, limit 25%
  views: abstract, netlist and 3 timing views agree
  power: the layout agrees with the domains, rails and isolation of the power intent
  library: rid16 and rid: 211 GDS structures of one name, 211 of them equal; 20 only in rid16, 27 only in rid
  library: one layout of 259 structures, 2 blocks under rid16_rid_library, written to build/rid16/library/library.gds
  LIBRARY PASS: the views of rid16, rid stand in one library
  handoff: 15 views in build/rid16/handoff

The goals include the die area, 36,497 um2 against 36,400 to 36,550 um2. All nine faults were caught: the
six of run 17, the release fault of the power-sequencing run among them, and the three of the one-library
check. The record check compared the 21 figures with the rows that run 19 renewed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (record)
     - Run 20 (release, clean)
   * - Worst setup, SS
     - +28.6 ps
     - +28.6 ps
   * - Worst hold, FF
     - +7.8 ps
     - +7.8 ps
   * - Static drop VDD_AO, VDD_RIM, VSS
     - 0.41%, 1.36%, 1.20%
     - 0.41%, 1.36%, 1.20%
   * - Power at the peak of the sustained run
     - 61.58 mW
     - 61.58 mW
   * - Die area
     - 36,497 um2
     - 36,497 um2
   * - Placed cells
     - 69,291
     - 69,291
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The routed DEF of ``rid16`` equals that of runs 17 and 19, and its hand-off views equal those of run 19 byte
for byte, but for the time stamps of the GDS library and its structures; ``rid16.gds`` has the GDS library
name ``rid16``. The routed DEF of ``rid`` built here equals that of release 1.0 (run 18), and its views equal
run 18's in the same way.

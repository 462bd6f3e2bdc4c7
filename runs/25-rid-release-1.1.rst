Run 25: release 1.1 of rid from a clean checkout
================================================

A clean checkout of commit a1f6152, with an empty build folder, ran ``make signoff`` in one go, in
39 min 27 s. It rebuilt the model and its cases, synthesis and its equivalence proof, the layout to GDS,
``rid``'s hand-off views and ``rid16``'s for the one-library check, then ran sign-off under the release bars,
the own checks and the hand-off::

  PASS  mutants      2 of 2 items passed, 735 s
  PASS  ir           3 of 3 items passed, 904 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       11 of 11 items passed, 622 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rid: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SCAN PASS
  POWER SEQ PASS
  clock: SS insertion delay 271.0 ps, skew 35.6 ps over flops and SRAMs
  clock: FF insertion delay 187.7 ps, skew 32.5 ps over flops and SRAMs
  vt: SLVT share 7.0%, limit 25%
    PASS  utilization      16507 of 30330 um2, 54.43% (target 54% +-0.5%)
  SPARES PASS
  SURVIVORS PASS
  views: abstract, netlist and 3 timing views agree
  power: spares by domain and rail: PD_AO on VDD_AO 110 cells and 10 ties, PD_RIM on VDD_RIM 352 cells and 32 ties
  power: the layout agrees with the domains, rails and isolation of the power intent
  LIBRARY PASS: the views of rid, rid16 stand in one library
  handoff: 15 views in /work/clean-r11/build/rid/handoff

``signoff/pending`` was empty. The eleventh fault, which runs only at a release, drops the clamp of
``smp_ready`` and is caught by the power-sequencing run. Every figure equals run 24's: +42.6 ps of setup at
SS, +7.8 ps of hold at FF, drops of 0.76%, 1.20% and 1.14% at 51.59 mW, and 51,238 placed cells.

The layout rebuilt exactly. The routed DEF and the routed database of this run and of run 24, which was
built in the repository's own work tree, have the same SHA-256 digests:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, runs 24 and 25
   * - ``6_final.def`` of ``rid``
     - ``f6c307581a72317523228cb40e69dca771672208462e0e3a6324613ab4a68b1d``
   * - ``6_final.odb`` of ``rid``
     - ``451b70fc8c9524bbbf47f9255e50c32acf14eecf99b08ad5a2071ee4be8f4845``
   * - ``6_final.def`` of ``rid16``
     - ``d9827b865515058ce47921377e31d689ad6008ac265a6ab6e7e48ebe825beb46``

The hand-off views of the two runs are equal byte for byte, except ``rid.gds``, whose 236 time stamps (the
library's and those of its 235 cells) differ. With those records cleared, the two files are equal. The
``rid16`` layout of this run is that of its release 1.0.

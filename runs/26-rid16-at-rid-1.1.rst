Run 26: rid16 on the sources of rid's release 1.1
=================================================

Release 1.1 changes the shared flow: the spare step (on for ``rid`` alone), the bump rule counted from the
east column, the switched mesh at the always-on pitch for both designs, and the survivor faults in
``signoff/rid16.toml``. ``make signoff DESIGN=rid16`` ran in the repository's work tree on the sources of
commit 39465cc, after release 1.1, under the release bars, and passed with the record of ``rid16``'s rows::

  PASS  mutants      2 of 2 items passed, 886 s
  PASS  ir           3 of 3 items passed, 1033 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       11 of 11 items passed, 258 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS rid16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SCAN PASS
  POWER SEQ PASS
  clock: SS insertion delay 285.9 ps, skew 40.3 ps over flops and SRAMs
  clock: FF insertion delay 192.1 ps, skew 28.1 ps over flops and SRAMs
  vt: SLVT share 6.1%, limit 25%
    PASS  utilization      19321 of 35665 um2, 54.17% (target 54% +-0.5%)
  SPARES PASS
  SURVIVORS PASS
  power: spares by domain and rail: none
  power: the layout agrees with the domains, rails and isolation of the power intent
  LIBRARY PASS: the views of rid16, rid stand in one library
  handoff: 15 views in /work/main/build/rid16/handoff

The layout is that of ``rid16``'s release 1.0: its routed DEF has the digest
``d9827b865515058ce47921377e31d689ad6008ac265a6ab6e7e48ebe825beb46``, the same as a rebuild of its release
commit on this machine and as the ``rid16`` layout of run 25. The faults are those of release 1.0 and the two
survivor faults (14 and 18), which ``make survivors DESIGN=rid16`` catches. The spare check passes because the
layout holds no spare, and the one-library check ran with the views of ``rid`` 1.1. Every figure equals run 20.

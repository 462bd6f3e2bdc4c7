Run 28: rid16 on the sources of rid's release 1.2
=================================================

Release 1.2 of ``rid`` adds the change ``rid_eco1`` beside the frozen sources: patches in ``eco/``, the layout
stage in ``flow/eco/``, and options of the own checks that read a change list. None of it enters ``rid16``'s
build. ``make signoff DESIGN=rid16`` ran in the repository's work tree on the sources of commit ef397b0, under
the release bars, and passed with the record of ``rid16``'s rows::

  PASS  mutants      2 of 2 items passed, 757 s
  PASS  ir           3 of 3 items passed, 899 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       11 of 11 items passed, 296 s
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
  handoff: 15 views in /work/main/build/rid16/handoff

The layout is that of ``rid16``'s release 1.0: its routed DEF has the digest
``d9827b865515058ce47921377e31d689ad6008ac265a6ab6e7e48ebe825beb46``. Its function is that of release 1.0 too,
with ID 0x5249_4401 and bit 47 of a report at zero, because ``rid16``'s bench and RTL are the frozen ones. The
power-intent check ran again because its script changed (it reads a change list, and ``rid16`` has none); the
one-library check's inputs were unchanged since its last pass, so make did not run it again. Every figure equals
run 26.

The same ``make signoff DESIGN=rid16`` ran again in the work tree on commit 16833f3, after release 1.2's
release run, and ended the same way: ``SIGNOFF PASS rid16: 30 passed`` with faults 11 of 11 and record 21 of
21, the same routed DEF and the same clock figures. ``rid16``'s inputs are the same at 11f803a, the release
commit, as at both commits.

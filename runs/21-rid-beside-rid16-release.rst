Run 21: rid from the release commit of rid16
============================================

In the clean checkout of commit 644787d of run 20, whose ``build/rid`` already held ``rid``'s layout and views
from the one-library step, ``make signoff`` of ``rid`` ran under the release bars, as release 1.0 did, in 21
minutes. The layout's inputs had not changed, so only the sign-off, the own checks and the hand-off ran.

::

  PASS  mutants      2 of 2 items passed, 664 s
  PASS  ir           3 of 3 items passed, 738 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       6 of 6 items passed, 247 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rid: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SCAN PASS
  POWER SEQ PASS
  clock: SS insertion delay 276.7 ps, skew 43.2 ps over flops and SRAMs
  clock: FF insertion delay 186.6 ps, skew 32.8 ps over flops and SRAMs
  vt: SLVT share 6.4%, limit 25%
  views: abstract, netlist and 3 timing views agree
  power: the layout agrees with the domains, rails and isolation of the power intent
  handoff: 15 views in build/rid/handoff

The record check compared the figures with the rows of run 13, which release 1.0 (run 14) also met: setup
+35.4 ps at SS, hold +8.9 ps at FF, drops of 2.24%, 1.78% and 1.39% at 51.62 mW. The mutants check caught 27
of 30 and 20 of 20, as in run 18. The routed DEF equals that of run 18, which equals release 1.0's but for its
header, and the hand-off views, the IR maps among them, equal run 18's byte for byte but for the time stamps
of the GDS library and its 237 structures. ``rid.gds`` keeps the GDS library name ``LIB``.

``make ci`` in a fresh clone of the same commit, with no home folder, passed in 354 s (11 passed, 0 failed),
between runs 20 and 21 with nothing else running.

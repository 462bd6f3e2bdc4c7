Run 11: make signoff from a clean checkout
==========================================

A fresh clone of commit 109c6dc, with an empty build folder, ran ``make signoff`` in one go. It rebuilt
the model and cases, the bench check, synthesis and its equivalence proof, the layout to GDS, the whole
sign-off, the project's own checks and the hand-off views, in about 22 minutes on 8 threads for the
layout. The layout came out the same as in run 10: every figure of sign-off equals the recorded one, so
the ``record`` check passed as well.

::

  SIGNOFF PASS rid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan: every chain shifts intact
  power_seq: PASS
  clock: SS insertion delay 277.2 ps, skew 43.8 ps over flops and SRAMs
  clock: FF insertion delay 190.9 ps, skew 36.6 ps over flops and SRAMs
  vt: SLVT share 6.7%, limit 25%
  handoff: 15 views in build/handoff

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (hand-started sign-off)
     - Run 11 (make signoff, clean)
   * - Worst setup, SS
     - +41.8 ps
     - +41.8 ps
   * - Worst hold, FF
     - +8.6 ps
     - +8.6 ps
   * - Worst static drop (VDD_AO)
     - 2.18%
     - 2.18%
   * - Placed cells
     - 49,538
     - 49,538
   * - Utilization
     - 54.05%
     - 54.05%

The sign-off's ``lock`` check compared the clone with the locked limits and passed. The tree builder's
own warning that the clk_core registers lie 120.4 ps apart counts every path with the 5% derates; the
project's clock report, which the skew limit is held to, reads the tree without derates.

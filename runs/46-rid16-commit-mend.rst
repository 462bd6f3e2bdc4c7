Run 46: rid16 on the mended sources
===================================

``rid16`` takes the COMMIT mend of run 45 in a new layout of the same flow: it has no spare cells, so a
metal-only change was not open to it. Its layout took three minutes at 8 threads; synthesis gave 61,041 cells
(60,493 for release 1.0's sources). Sign-off's slack check of the new layout passed first (setup +29.7 ps at
SS, hold +5.5 ps at FF), and ``signoff run signoff/rid16.toml --record`` at commit 71ac0e2 with documents
changed then passed every item in the modes ``func``, ``rim_off`` and ``shift`` at SS, TT and FF, with the 10
faults that run without the release bars, and wrote ``rid16``'s rows of ``runs/signoff.csv``::

  PASS  slack        54 of 54 items passed, 457 s
  PASS  gatesim      22 of 22 items passed, 1232 s
  PASS  mutants      2 of 2 items passed, 1323 s
  PASS  ir           3 of 3 items passed, 1587 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       10 of 10 items passed, 100 s
  SIGNOFF PASS rid16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``make DESIGN=rid16 checks`` passed on the same layout, and its hand-off views stood in one library with
``rid``'s in run 45.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 20)
     - Release 1.1
   * - clk_core setup at SS, hold at FF
     - +28.6 ps, +7.8 ps
     - +29.7 ps, +5.5 ps
   * - hclk setup at SS, hold at FF
     - +487.2 ps, +12.5 ps
     - +534.1 ps, +14.4 ps
   * - between the clocks at SS, ``func`` and ``rim_off``
     - +396.9 ps, +776.5 ps
     - +292.9 ps, +824.8 ps
   * - power at the peak interval
     - 61.58 mW
     - 61.65 mW
   * - IR drop, VDD_AO, VDD_RIM, VSS
     - 0.41%, 1.36%, 1.20%
     - 0.39%, 1.70%, 1.06%
   * - cells synthesized and placed, utilization
     - 60,493 and 69,291, 54.17%
     - 61,033 and 69,412, 54.09%
   * - clock insertion and skew at SS, at FF
     - 285.9 and 40.3 ps, 192.1 and 28.1 ps
     - 284.5 and 38.2 ps, 197.7 and 33.7 ps
   * - SLVT share, port skew
     - 6.1%, 14.1 ps
     - 5.8%, 17.3 ps
   * - mutants caught, all and control
     - 93%, 100%
     - 93.3%, 100%
   * - power sequencing
     - 25,430 checks, 0 unknown
     - 25,430 checks, 0 unknown

VDD_RIM's drop rose to 1.70%, at a lane product register of the quadratic-form engine in the north-east
(165.97, 130.95 um), 0.7 points under the limit of 2.4%. The rise was not studied further in this run.

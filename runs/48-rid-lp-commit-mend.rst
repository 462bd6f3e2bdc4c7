Run 48: rid_lp on the mended sources
====================================

``rid_lp`` takes the COMMIT mend through the change's patched copy, which its sources start from, in a new
layout of its flow (three minutes at 8 threads; synthesis 36,640 cells against 36,636). Sign-off's slack check of
the new layout passed first (setup +23.0 ps at SS, hold +6.7 ps at FF). ``make DESIGN=rid_lp signoff
SIGNOFF_FLAGS=--record`` in the work tree (commit 9d2a5fb with documents changed) then passed every item in the
modes ``func``, ``rim_off`` and ``shift`` at SS, TT and FF, with all 13 faults, and wrote ``rid_lp``'s rows of
``runs/signoff.csv``::

  PASS  power        4 of 4 items passed, 1352 s
  PASS  ir           3 of 3 items passed, 1466 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       13 of 13 items passed, 129 s
  SIGNOFF PASS rid_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks and the hand-off views with their view and power-intent checks passed on the same layout.

The run was meant to start after the release run (run 47) had signed off the grade, but the script that waited
for it took a recipe line that ``make`` echoes into that log, ``exit $status``, for the end, and started it at
19:24 UTC. Its sign-off ran until 19:57, beside the end of ``rid16``'s sign-off and the start of the grade's in
run 47, so two whole sign-off runs shared the cores for part of that time. The results do not depend on it. The
run's log lost its first part to a second waiting script, so the figures below come from the run's report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 44
     - Run 48
   * - power at the peak interval (goal at most 33 mW)
     - 32.672 mW
     - 32.846 mW
   * - clk_core setup at SS, hold at FF
     - +42.7 ps, +7.3 ps
     - +23.0 ps, +6.7 ps
   * - clock insertion and skew at SS, at FF
     - 304.9 and 59.4 ps, 207.5 and 45.7 ps
     - 317.1 and 73.4 ps, 211.4 and 50.0 ps
   * - IR drop, VDD_AO, VDD_RIM, VSS
     - 0.52%, 0.92%, 0.69%
     - 0.44%, 0.94%, 0.69%
   * - cells synthesized and placed, utilization
     - 36,636 and 45,724, 53.78%
     - 36,632 and 46,167, 53.74%
   * - SLVT share
     - 11.0%
     - 10.6%
   * - mutants caught, all and control
     - 86.7%, 100%
     - 86.7%, 100%
   * - power sequencing
     - 0 unknown
     - 26,916 checks, 0 unknown

The power stays under the goal by 0.15 mW, and the clock skew at SS rose to 73.4 ps against the limit of 80 ps:
both margins are smaller than in run 44, and neither was studied further in this run.

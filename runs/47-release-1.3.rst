Run 47: release run of rid 1.3 and rid16 1.1; the grade failed
==============================================================

A fresh clone of commit 9d2a5fb, with an empty build folder, ran ``make signoff``, which takes every released
level in turn under the release bars: ``rid`` with its change ``rid_eco1``, then ``rid16``, then
``rid_950mhz``. The commit holds the COMMIT mend (run 45), the change joined again on ``rid``'s new database,
the grade's threshold swap at global route and the record of ``rid`` and ``rid16`` (runs 45 and 46).
``rid_eco1`` and the grade have no record run of their own: their rows of ``runs/signoff.csv`` are those of their
earlier releases, and this run's figures had to lie within the record check's 2% of them. The run started at
17:39 UTC and ``make`` ended with status 2, because the grade failed::

  SIGNOFF PASS rid: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rid_eco1: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS rid16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF FAIL rid_950mhz (not signed off): 28 passed; failed: electrical, record; not applicable: frozen,
  antenna, rebuilt, levels

Every layout rebuilt with the digests of the work tree's builds of runs 45 to 47: ``rid`` ``c34328dd...`` and
``84c26af2...`` (routed DEF and database, the change's start, which ``make eco-start`` held to
``eco/start.sha256``), ``rid_eco1`` ``81c35290...``, ``rid16`` ``36695648...`` and ``rid_950mhz``
``b2f06c3f...``. The record check passed for ``rid`` and ``rid_eco1`` (20 figures each) and ``rid16`` (21), with 11 faults of
``rid``, 8 of ``rid_eco1`` and 11 of ``rid16``; the grade's 12 faults were caught too. The own
checks passed at the three levels that signed off (scan shift, power sequencing, clock report at SS and FF, SLVT share, routed
floorplan, spare check, survivors), as did the change's start, configuration and change-list checks, the
hand-off views with the view and power-intent checks, and the one-library checks.

rid_eco1
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 29)
     - Release 1.3
   * - clk_core setup at SS, hold at FF
     - +42.6 ps, +7.8 ps
     - +45.5 ps, +6.0 ps
   * - hclk setup at SS, hold at FF
     - +468.6 ps, +14.3 ps
     - +468.3 ps, +12.4 ps
   * - between the clocks at SS, ``func`` and ``rim_off``
     - +407.0 ps, +849.7 ps
     - +338.1 ps, +835.3 ps
   * - power at the peak interval, IR drop VDD_AO, VDD_RIM, VSS
     - 51.59 mW, 0.76%, 1.20%, 1.14%
     - 51.73 mW, 0.69%, 1.18%, 1.14%
   * - cells placed, spares used, nets routed again
     - 51,238, 7, 16
     - 50,749, 8, 17
   * - clock insertion and skew at SS, at FF
     - 271.2 and 35.9 ps, 187.9 and 32.6 ps
     - 273.9 and 33.4 ps, 186.2 and 27.8 ps
   * - power sequencing
     - 26,916 checks, 0 unknown, LOST and ID
     - 26,916 checks, 0 unknown, LOST and ID
   * - compare points on random cycles
     - 527 of 31,006
     - 525 of 31,006

The frozen check held ports, pins, pin order, outline, placement, base layers, the clock tree (but for the
LOST flop's clock pin) and M6 to M9 with V5 to V8 (16 items), and the goals held 0 cells added, removed, moved
or resized and 17 nets routed again.

Sign-off's DRC drew 63 of 315 windows, which held 125.0 of the change's 318.8 um of wire but not the window of
the LOST gates. The drc check alone with seed 27 on the work tree's layout, which has the same digest, drew that
window (with the spare flop's gates, the NAND2, the spare buffer and ``rpt_data[47]``) and passed with no judged
marker (96,486 markers in 14 rules that stock blocks break too, not judged). The two draws together held
244.3 um (``make eco-drc-windows``).

rid16 and rid_950mhz
--------------------

``rid16``'s figures equal run 46's, but for the bench's run time.

The grade failed two checks on its first layout of the mended sources, whose slack check alone had passed
before this run (setup +24.0 ps, hold +6.9 ps, equal here)::

  FAIL  electrical   10 of 19 items passed, 183 s
        fail slew/func/SS: 5 pins over; worst u_rim/u_cg/u_icg/SE 0.3657 ns (at most 0.32),
             u_rim/u_ingest/_1798_/A 0.345 ns (at most 0.32)
        fail slew/func/TT: 1 pins over; worst u_rim/u_cg/u_icg/SE 0.3349 ns (at most 0.32)
        fail slew/func/FF: 1 pins over; worst u_rim/u_cg/u_icg/SE 0.3225 ns (at most 0.32)
  FAIL  record       20 of 21 items passed, 0 s
        fail wire_length_um: 3.4034e+05, recorded as 3.3167e+05 (within 6.63e+03)

The slew misses lie on ``test_mode``'s nets, to the switched clock gate's test enable and into the ingest, in
every mode: the constraints hold ``test_mode`` at 0, which hides those nets from the flow's repair, the cause
that ``rid_lp`` met in run 42. The grade's settings now ask for the same repair of slew on the global routes,
``test_mode``'s nets included (``RID_ROUTE_SLEW_REPAIR``). The wire is 2.6% longer than release 1.0's, over the
record's 2%: the layout is new, and its figures are recorded in run 49, which signs the grade off in the work
tree. The grade's release 1.1 then needs a release run of its own; this run did not release it.

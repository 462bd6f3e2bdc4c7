Layout runs of rid, rid16 and rid_950mhz
========================================

Runs 01 to 14, 18, 21 and 22 to 25 are of ``rid`` (release 1.0 is run 14 and release 1.1 run 25), runs
15 to 17, 19, 20, 26 and 28 of the derivative ``rid16``, runs 27 and 29 of ``rid_eco1``, the
metal-only change that is release 1.2 of ``rid``, and runs 31 to 34 and 36 to 39 of the speed grade ``rid_950mhz``,
in tables of their own. Run 30 ran only the drc check of ``rid_eco1``, with other seeds, so it has a
record and no row. Run 33 rebuilt and signed off every level from a clean checkout at the head; its row
stands in the grade's table, and the other levels gave the digests and figures of their releases. Run 35
signed off ``rid``, ``rid_eco1`` and ``rid16`` again with the testbench whose busy bounds follow the clock
periods, and has a row in each of their tables. Run 36 ran ``make signoff`` for every level from a clean
checkout under the release bars; its row stands in the grade's table, and the other levels gave the digests
of their releases. Run 37 took the locked testbench back and signed off every level with it; it has a row
in each table. Run 38 signed off the grade with the mended testbench once the lock held it. Run 39, the grade's release run,
ran ``make signoff`` for every level from a clean checkout under the release bars and has a row in each table.
Run 40, like run 30, ran only the drc check of ``rid_eco1``, with seeds 11 to 30, so it has a record and no
row; its seed 27 drew the window of the LOST gates. Run 41, the release run of the grade's 1.0.1, ran ``make signoff`` for every
released level from a clean checkout under the release bars after the power-sequencing bench gained bounds on
every wait, and has a row in each table. Run 42 is the first full pass of the low-power derivative ``rid_lp``,
run 43 its first whole sign-off run and run 44 its sign-off after the open gates'
enable changed, in a table of their own. Run 45 laid every level out again after the COMMIT mend, signed off
``rid`` with its record and joined the change again on ``rid``'s new database, and run 46 recorded ``rid16``.
Run 47, the release run of ``rid`` 1.3, ``rid16`` 1.1 and ``rid_950mhz`` 1.1, ran ``make signoff`` from a clean
checkout under the release bars and has a row in each of their tables; the grade's first layout of the mended
sources failed it on slew and record. Run 48 signed off ``rid_lp`` on the mended sources, and run 49 the grade,
in the work tree, with its slew repaired; the grade's first layout of the mended sources is told there. Run 50,
the release run of ``rid_950mhz`` 1.1, ran ``make signoff`` from a clean checkout of commit 7fa377f under the
release bars, passed every level with the digests of runs 45 to 49, and has a row in each table.

rid
---

Each row is one run of the layout flow on the full netlist, at 8 threads. Setup is read at the slow
corner and hold at the fast one, both with the 5% derates and the clock uncertainties of the constraints.
Up to run 05 the clocks are ideal and the figures are those of the placement. From run 06 on they are
sign-off's, on the routed layout with extracted parasitics. Overflow is that of global routing on M2 to M7,
and DRC counts the router's own markers. Area is that of the standard cells and taps, without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Area (um2)
   * - `01 <01-first-placement.rst>`_
     - 16 columns, no scan
     - detailed placement
     - +58.1
     - 0
     - -15.8
     - 0
     - not routed
     - 9,303
   * - `02 <02-placed-checks.rst>`_
     - 16 columns, scan
     - global placement, floorplan check failed
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
   * - `03 <03-clamps-kept.rst>`_
     - 16 columns, scan
     - detailed placement, isolation check failed
     - -53.4
     - -636.2
     - -9.6
     - not read
     - not routed
     - 10,429
   * - `03 <03-clamps-kept.rst>`_
     - 16 columns, scan
     - detailed placement
     - +46.6
     - 0
     - -8.9
     - 3
     - not routed
     - 10,416
   * - `04 <04-north-edge.rst>`_
     - 16 columns, scan
     - detailed placement
     - +65.1
     - 0
     - not read
     - 40
     - not routed
     - 10,439
   * - `04 <04-north-edge.rst>`_
     - 16 columns, scan
     - detailed placement
     - +49.6
     - 0
     - not read
     - 7
     - not routed
     - 10,394
   * - `05 <05-eight-columns.rst>`_
     - 8 columns, scan
     - detailed placement
     - +51.3
     - 0
     - -9.8
     - 0
     - not routed
     - 7,618
   * - `06 <06-clock-tree-and-route.rst>`_
     - 8 columns, scan
     - GDS, CUSUM SRAMs abutting
     - not read
     - not read
     - not read
     - 0
     - 4
     - 7,733
   * - `06 <06-clock-tree-and-route.rst>`_
     - 8 columns, scan
     - GDS
     - +54.7
     - 0
     - -14.7
     - 0
     - 0
     - 7,733
   * - `07 <07-first-signoff.rst>`_
     - 8 columns, scan
     - GDS, whole sign-off
     - +56.7
     - 0
     - -10.6
     - 0
     - 0
     - 8,391
   * - `08 <08-always-on-mesh.rst>`_
     - 8 columns, scan
     - GDS, sign-off slack, power and ir
     - +56.5
     - 0
     - -2.8
     - 0
     - 0
     - 7,875
   * - `09 <09-hold-at-global-route.rst>`_
     - 8 columns, scan
     - GDS, sign-off slack, clocks and electrical
     - +60.7
     - 0
     - -5.4
     - not read
     - 0
     - 7,935
   * - `09 <09-hold-at-global-route.rst>`_
     - 8 columns, scan
     - GDS, whole sign-off, drop on VSS failed
     - +60.3
     - 0
     - +8.1
     - 1
     - 0
     - 7,936
   * - `10 <10-lowest-switched-rail.rst>`_
     - 8 columns, scan
     - GDS, whole sign-off passed
     - +41.8
     - 0
     - +8.6
     - 0
     - 0
     - 7,967
   * - `11 <11-clean-signoff.rst>`_
     - 8 columns, scan
     - clean checkout, make signoff passed
     - +41.8
     - 0
     - +8.6
     - 0
     - 0
     - 7,967
   * - `12 <12-core-reset-into-rim.rst>`_
     - 8 columns, scan
     - GDS, whole sign-off passed
     - +35.4
     - 0
     - +8.9
     - 0
     - 0
     - 7,932

   * - `13 <13-domain-of-added-buffers.rst>`_
     - 8 columns, scan
     - GDS, whole sign-off with record passed
     - +35.4
     - 0
     - +8.9
     - 0
     - 0
     - 7,932

   * - `14 <14-release.rst>`_
     - 8 columns, scan
     - clean checkout, make signoff under the release bars passed
     - +35.4
     - 0
     - +8.9
     - 0
     - 0
     - 7,932
   * - `18 <18-rid-after-derivative.rst>`_
     - 8 columns, scan
     - make signoff under the release bars passed, after the flow was made to serve both designs
     - +35.4
     - 0
     - +8.9
     - 0
     - 0
     - 7,932
   * - `21 <21-rid-beside-rid16-release.rst>`_
     - 8 columns, scan
     - make signoff under the release bars passed on the release commit of rid16
     - +35.4
     - 0
     - +8.9
     - 0
     - 0
     - 7,932
   * - `22 <22-rid-spares-first-signoff.rst>`_
     - 8 columns, scan, 504 spares
     - GDS, whole sign-off, drop on VDD_RIM failed
     - +32.3
     - 0
     - +7.4
     - 0
     - 0
     - 8,085
   * - `23 <23-rid-bump-parity.rst>`_
     - 8 columns, scan, 504 spares
     - GDS, power and IR of two bump grids with the denser switched mesh, both passed
     - +42.6
     - 0
     - +7.8
     - 0
     - 0
     - 8,081
   * - `24 <24-rid-record-release-1.1.rst>`_
     - 8 columns, scan, 504 spares
     - GDS, whole sign-off with record passed, own checks and one library passed
     - +42.6
     - 0
     - +7.8
     - 0
     - 0
     - 8,081
   * - `25 <25-rid-release-1.1.rst>`_
     - 8 columns, scan, 504 spares
     - release 1.1: clean checkout, make signoff under the release bars passed, one library with rid16
     - +42.6
     - 0
     - +7.8
     - 0
     - 0
     - 8,081
   * - `35 <35-levels-busy-bounds.rst>`_
     - 8 columns, scan, 504 spares
     - make signoff under the release bars with the busy bounds derived from both periods: every item but the
       lock passed, with the digests of release 1.1
     - +42.6
     - 0
     - +7.8
     - 0
     - 0
     - 8,081
   * - `37 <37-locked-bench-all-levels.rst>`_
     - 8 columns, scan, 504 spares
     - make signoff under the release bars with the locked testbench again: passed, with the digests of
       release 1.1
     - +42.6
     - 0
     - +7.8
     - 0
     - 0
     - 8,081
   * - `39 <39-rid-950mhz-release.rst>`_
     - 8 columns, scan, 504 spares
     - make signoff from a clean checkout under the release bars, the grade's release run: passed with the
       testbench that the lock now holds and the digests of release 1.1
     - +42.6
     - 0
     - +7.8
     - 0
     - 0
     - 8,081
   * - `41 <41-power-seq-bounds-release-1.0.1.rst>`_
     - the same, from a clean checkout of commit 8d7bab0
     - make signoff of every released level from a clean checkout under the release bars, the grade's release run
       of 1.0.1 with the bounded power-sequencing bench: SIGNOFF PASS at every level, each layout with the
       digests of its release
     - +42.6
     - 0
     - +7.8
     - 0
     - 0
     - 8,081
   * - `45 <45-commit-mend-rid.rst>`_
     - 8 columns, scan, 504 spares, the COMMIT mend
     - GDS and whole sign-off with the record: SIGNOFF PASS rid, 29 passed; the change joined again on the new
       database in three stages
     - +45.5
     - 0
     - +5.9
     - 1
     - 0
     - 7,862
   * - `47 <47-release-1.3.rst>`_
     - the same, from a clean checkout of commit 9d2a5fb
     - make signoff of every released level from a clean checkout under the release bars, the release run of rid
       1.3: SIGNOFF PASS rid, 30 passed, with run 45's digests
     - +45.5
     - 0
     - +5.9
     - 1
     - 0
     - 7,862
   * - `50 <50-release-rid-950mhz-1.1.rst>`_
     - the same, from a clean checkout of commit 7fa377f
     - make signoff of every released level from a clean checkout under the release bars, the grade's release
       run of 1.1: SIGNOFF PASS rid, 30 passed, with run 45's digests
     - +45.5
     - 0
     - +5.9
     - 1
     - 0
     - 7,862

The picture shows run 45 after routing. The always-on cells are green, the correlator bank yellow, the QF
engine cyan, the detector magenta, the ingest red and the Gold generators dark green. The straps are the M8
and M9 meshes of the two grids, at one pitch since release 1.1. The spare groups are too small to show at
this size.

.. image:: layout.png

rid16
-----

The same flow on the 16-column derivative, at 8 threads, with the figures as for ``rid`` from run 06 on.
Area is that of the standard cells and taps, without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Area (um2)
   * - `15 <15-rid16-first-signoff.rst>`_
     - 16 columns, scan
     - GDS, whole sign-off, drop on VDD_RIM and one fault failed
     - +29.6
     - 0
     - +6.2
     - 0
     - 0
     - 10,694
   * - `16 <16-rid16-switched-mesh.rst>`_
     - 16 columns, scan
     - GDS, whole sign-off with record passed
     - +28.6
     - 0
     - +7.8
     - 0
     - 0
     - 10,715
   * - `17 <17-rid16-clean-release.rst>`_
     - 16 columns, scan
     - clean checkout, make signoff under the release bars passed
     - +28.6
     - 0
     - +7.8
     - 0
     - 0
     - 10,715
   * - `19 <19-rid16-record-one-library.rst>`_
     - 16 columns, scan
     - die-area goal and one-library check, whole sign-off with record passed
     - +28.6
     - 0
     - +7.8
     - 0
     - 0
     - 10,715
   * - `20 <20-rid16-release.rst>`_
     - 16 columns, scan
     - release 1.0: clean checkout, make signoff under the release bars passed, one library with rid
     - +28.6
     - 0
     - +7.8
     - 0
     - 0
     - 10,715
   * - `26 <26-rid16-at-rid-1.1.rst>`_
     - 16 columns, scan
     - make signoff under the release bars passed on the sources of rid's release 1.1, layout of its release 1.0
     - +28.6
     - 0
     - +7.8
     - 0
     - 0
     - 10,715
   * - `28 <28-rid16-at-rid-1.2.rst>`_
     - 16 columns, scan
     - make signoff under the release bars passed on the sources of rid's release 1.2, layout of its release 1.0
     - +28.6
     - 0
     - +7.8
     - 0
     - 0
     - 10,715
   * - `35 <35-levels-busy-bounds.rst>`_
     - 16 columns, scan
     - make signoff under the release bars with the busy bounds derived from both periods: every item but the
       lock passed, layout of its release 1.0
     - +28.6
     - 0
     - +7.8
     - 0
     - 0
     - 10,715
   * - `37 <37-locked-bench-all-levels.rst>`_
     - 16 columns, scan
     - make signoff under the release bars with the locked testbench again: passed, layout of its release
       1.0
     - +28.6
     - 0
     - +7.8
     - 0
     - 0
     - 10,715
   * - `39 <39-rid-950mhz-release.rst>`_
     - 16 columns, scan
     - make signoff from a clean checkout under the release bars, the grade's release run: passed with the
       testbench that the lock now holds, layout of its release
     - +28.6
     - 0
     - +7.8
     - 0
     - 0
     - 10,715
   * - `41 <41-power-seq-bounds-release-1.0.1.rst>`_
     - the same, from a clean checkout of commit 8d7bab0
     - make signoff of every released level from a clean checkout under the release bars, the grade's release run
       of 1.0.1 with the bounded power-sequencing bench: SIGNOFF PASS at every level, each layout with the
       digests of its release
     - +28.6
     - 0
     - +7.8
     - 0
     - 0
     - 10,715
   * - `46 <46-rid16-commit-mend.rst>`_
     - 16 columns, scan, the COMMIT mend
     - GDS and whole sign-off with the record: SIGNOFF PASS rid16, 29 passed
     - +29.7
     - 0
     - +5.5
     - 0
     - 0
     - 10,685
   * - `47 <47-release-1.3.rst>`_
     - the same, from a clean checkout of commit 9d2a5fb
     - make signoff under the release bars, the release run of rid16 1.1: SIGNOFF PASS rid16, 30 passed, with run
       46's digest
     - +29.7
     - 0
     - +5.5
     - 0
     - 0
     - 10,685
   * - `50 <50-release-rid-950mhz-1.1.rst>`_
     - the same, from a clean checkout of commit 7fa377f
     - make signoff under the release bars, the grade's release run of 1.1: SIGNOFF PASS rid16, 30 passed, with
       run 46's digest
     - +29.7
     - 0
     - +5.5
     - 0
     - 0
     - 10,685

The picture shows run 46 after routing, in the colours of the picture of ``rid``. The switched mesh on M8
and M9 has the always-on pitch.

.. image:: rid16_layout.png

rid_eco1
--------

The change is a layout stage on ``rid``'s routed database (release 1.1's up to run 41, release 1.3's from run
47), so its runs start from that layout and route only the changed nets. The columns are those of ``rid``, from sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Area (um2)
   * - `27 <27-rid-eco1-record.rst>`_
     - 8 columns, scan, 7 spares joined
     - whole sign-off with record, every check passed but a fault of the own change-list comparison, mended
     - +42.6
     - 0
     - +7.8
     - 0
     - 0
     - 8,081
   * - `29 <29-rid-release-1.2.rst>`_
     - 8 columns, scan, 7 spares joined
     - release run from a clean checkout: make signoff passed for rid and rid_eco1 under the release bars
     - +42.6
     - 0
     - +7.8
     - 0
     - 0
     - 8,081
   * - `35 <35-levels-busy-bounds.rst>`_
     - 8 columns, scan, 7 spares joined
     - make signoff under the release bars with the busy bounds derived from both periods: every item but the
       lock passed, with the digests of release 1.2
     - +42.6
     - 0
     - +7.8
     - 0
     - 0
     - 8,081
   * - `37 <37-locked-bench-all-levels.rst>`_
     - 8 columns, scan, 7 spares joined
     - make signoff under the release bars with the locked testbench again: passed, with the digests of
       release 1.2
     - +42.6
     - 0
     - +7.8
     - 0
     - 0
     - 8,081
   * - `39 <39-rid-950mhz-release.rst>`_
     - 8 columns, scan, 7 spares joined
     - make signoff from a clean checkout under the release bars, the grade's release run: passed with the
       testbench that the lock now holds and the digests of release 1.2
     - +42.6
     - 0
     - +7.8
     - 0
     - 0
     - 8,081
   * - `41 <41-power-seq-bounds-release-1.0.1.rst>`_
     - the same, from a clean checkout of commit 8d7bab0
     - make signoff of every released level from a clean checkout under the release bars, the grade's release run
       of 1.0.1 with the bounded power-sequencing bench: SIGNOFF PASS at every level, each layout with the
       digests of its release
     - +42.6
     - 0
     - +7.8
     - 0
     - 0
     - 8,081
   * - `47 <47-release-1.3.rst>`_
     - 8 columns, scan, 8 spares joined on rid's database of release 1.3
     - whole sign-off under the release bars from a clean checkout, the release run of rid 1.3: SIGNOFF PASS
       rid_eco1, 31 passed; 17 nets routed again, M6 to M9 and V5 to V8 as in rid's database
     - +45.5
     - 0
     - +6.0
     - 1
     - 0
     - 7,862
   * - `50 <50-release-rid-950mhz-1.1.rst>`_
     - the same, from a clean checkout of commit 7fa377f
     - whole sign-off under the release bars from a clean checkout, the grade's release run of 1.1: SIGNOFF PASS
       rid_eco1, 31 passed, with run 47's digest
     - +45.5
     - 0
     - +6.0
     - 1
     - 0
     - 7,862

The picture shows the change of release 1.3: its 17 nets and the two spare groups that it uses, in the south-east
of the die.

.. image:: eco1_change.png

rid_950mhz
----------

The speed grade runs the flow of ``rid`` on its own netlist with ``clk_core`` at 1.052 ns, at 8 threads, with
the columns as for ``rid``. Run 31's figures are those of the placement, with ideal clocks, and run 32's are
sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Area (um2)
   * - `31 <31-rid-950mhz-synthesis.rst>`_
     - 8 columns, scan, release 1.2's function, synthesized against 1.052 ns with the OCV derate and a 95% aim
     - detailed placement
     - +11.0
     - 0
     - -1.6
     - not routed
     - not routed
     - 7,779
   * - `32 <32-rid-950mhz-first-pass.rst>`_
     - the same
     - GDS, whole sign-off: every check of the layout passed, the locked bench's busy range and the record row
       failed
     - +19.3
     - 0
     - +5.8
     - 29
     - 0
     - 8,138
   * - `33 <33-head-rebuild.rst>`_
     - the same, from a clean checkout
     - GDS, whole sign-off ended SIGNOFF OPEN with the locked bench's items open; the same layout as run 32
     - +19.3
     - 0
     - +5.8
     - 29
     - 0
     - 8,138
   * - `34 <34-rid-950mhz-busy-bounds.rst>`_
     - the same, with the bench's busy bounds derived from both periods
     - whole sign-off on run 32's layout: every item passed but the lock, which fails on the mended bench
     - +19.3
     - 0
     - +5.8
     - 29
     - 0
     - 8,138
   * - `36 <36-head-clean-all-levels.rst>`_
     - the same, from a clean checkout
     - make signoff of every level under the release bars: every item but the lock passed at each level, and
       the grade's layout rebuilt with the digests of run 32
     - +19.3
     - 0
     - +5.8
     - 29
     - 0
     - 8,138
   * - `37 <37-locked-bench-all-levels.rst>`_
     - the same, with the locked testbench again
     - whole sign-off on run 32's layout: SIGNOFF OPEN, the six items of the locked bench's busy range open,
       every other item passed
     - +19.3
     - 0
     - +5.8
     - 29
     - 0
     - 8,138
   * - `38 <38-rid-950mhz-mended-bench.rst>`_
     - the same, with the mended testbench that the lock now holds
     - whole sign-off on run 32's layout under the release bars: SIGNOFF PASS, 30 passed, the list of open
       items empty
     - +19.3
     - 0
     - +5.8
     - 29
     - 0
     - 8,138
   * - `39 <39-rid-950mhz-release.rst>`_
     - the same, from a clean checkout
     - make signoff of every level from a clean checkout under the release bars, the grade's release run:
       SIGNOFF PASS at every level, the grade's layout with the digests of run 32
     - +19.3
     - 0
     - +5.8
     - 29
     - 0
     - 8,138
   * - `41 <41-power-seq-bounds-release-1.0.1.rst>`_
     - the same, from a clean checkout of commit 8d7bab0
     - make signoff of every released level from a clean checkout under the release bars, the grade's release run
       of 1.0.1 with the bounded power-sequencing bench: SIGNOFF PASS at every level, each layout with the
       digests of its release
     - +19.3
     - 0
     - +5.8
     - 29
     - 0
     - 8,138
   * - `47 <47-release-1.3.rst>`_
     - the mended sources, synthesized anew; threshold swaps at global route
     - make signoff from a clean checkout under the release bars: SIGNOFF FAIL rid_950mhz, 28 passed; slew of
       test_mode's nets over 0.32 ns at the switched clock gate's test enable, and the wire 2.6% over the record
     - +24.0
     - 0
     - +6.9
     - 1
     - 0
     - 7,975
   * - `49 <49-rid-950mhz-commit-mend.rst>`_
     - the same, with the slew of test_mode's nets repaired on the global routes
     - GDS and whole sign-off with the record in the work tree: SIGNOFF PASS rid_950mhz, 29 passed; not a release
       run
     - +25.1
     - 0
     - +6.6
     - 1
     - 0
     - 7,976
   * - `50 <50-release-rid-950mhz-1.1.rst>`_
     - the same, from a clean checkout of commit 7fa377f
     - make signoff of every released level from a clean checkout under the release bars, the grade's release
       run of 1.1: SIGNOFF PASS rid_950mhz, 30 passed, with run 49's digests
     - +25.1
     - 0
     - +6.6
     - 1
     - 0
     - 7,976

.. image:: rid_950mhz_layout.png

rid_lp
------

The low-power derivative runs the flow of ``rid`` with its gated clock tree at 6 threads. Run 42 holds the
passes of the tree, each judged by the project's clock report on the routed layout, and the figures of its
last pass, G, are sign-off's of run 43. Power is sign-off's at the peak interval, with the SRAM estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - Hold (ps)
     - Insertion and skew at SS (ps)
     - Power (mW)
     - DRC
     - Area (um2)
   * - `42 <42-rid-lp-first-pass.rst>`_ (A5)
     - 36,644 cells, 236 gates, scan
     - GDS on the first outline (56.09% utilization)
     -
     -
     - 312.2 and 52.5
     -
     - 0
     -
   * - `42 <42-rid-lp-first-pass.rst>`_ (B)
     - the same
     - GDS on rid's outline, partial sign-off
     -
     -
     - 319.1 and 57.3
     - 34.82
     - 0
     -
   * - `42 <42-rid-lp-first-pass.rst>`_ (C)
     - the same
     - GDS, gates without leaf buffers, partial sign-off
     -
     -
     - 337.3 and 91.6
     - 32.68
     - 0
     -
   * - `42 <42-rid-lp-first-pass.rst>`_ (E)
     - the same
     - GDS, stems above the branches, partial sign-off
     -
     -
     - 331.2 and 79.5
     - 32.59
     - 0
     -
   * - `43 <43-rid-lp-signoff.rst>`_ (G)
     - the same
     - whole sign-off: SIGNOFF PASS, 30 passed; 13 faults caught
     - +38.7
     - +7.2
     - 305.4 and 62.2
     - 32.675
     - 0
     - 7,691
   * - `44 <44-rid-lp-open-gates-in-shift.rst>`_
     - the same
     - whole sign-off with the record rewritten: SIGNOFF PASS, 29 passed; 13 faults caught; shift timed at every
       register
     - +42.7
     - +7.3
     - 304.9 and 59.4
     - 32.672
     - 0
     - 7,714
   * - `48 <48-rid-lp-commit-mend.rst>`_
     - the same, with the COMMIT mend
     - GDS and whole sign-off with the record: SIGNOFF PASS rid_lp, 29 passed; 13 faults caught
     - +23.0
     - +6.7
     - 317.1 and 73.4
     - 32.846
     - 0
     - 7,703

.. image:: rid_lp_layout.png

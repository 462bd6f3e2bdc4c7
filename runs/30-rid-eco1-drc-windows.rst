Run 30: rid_eco1, the drc check alone with seeds 4 to 10
========================================================

Sign-off's DRC runs the deck on 63 of the die's 315 windows of about 10 um, and ``--seed`` draws other
windows. Run 27 and three runs of the drc check alone with seeds 1 to 3 drew no window over ``spare_ao_1_6``
(x 198 to 208 um, y 29 to 40 um), where the LOST flop, its NOR2 and AO21 and the NAND2 at ``rpt_data[47]``
stand. This run repeated the drc check alone on the same layout with seeds 4 to 10, one seed at a time, to
find a draw that holds that group's wiring.

The layout is release 1.2's in the work tree. Its routed DEF has the digest of the release
(``c7923daf...``), and its GDS (``08d4374c...``) is the one that run 27 and the seeds 1 to 3 read. The clean
checkout of run 29 streamed a GDS of another digest (``c22811d5...``) from the same DEF. Each seed ran from the
checkout's root into a folder of its own::

  signoff run signoff/rid_eco1.toml --only drc --seed N --out build/signoff/rid_eco1-drc-seedN

``make eco-drc-windows ECO_DRC_RUNS=...`` then measured the changed nets' wire in the windows of each run. The
report gives only the count of windows, so the script takes each window's extent from the vias of its GDS.
Every seed passed with no judged marker, for example seed 10::

  PASS  drc          3 of 3 items passed, 217 s
          note: the deck ran on 63 of the die's 315 windows; --seed draws others
          note: 97243 markers lie in 14 rules that stock blocks break too, and are not judged
  SIGNOFF PARTIAL rid_eco1 (not signed off): 1 passed; not run: lock, design, bench, ...

The windows are numbered within each run, as ``make eco-drc-windows`` names them.

.. list-table::
   :header-rows: 1

   * - Seed
     - Deck (s)
     - Judged markers
     - Stock markers, not judged
     - Windows that held changed wire
     - Changed wire drawn (of 319.2 um)
     - Wire of the LOST group drawn
   * - 4
     - 241
     - 0
     - 96,880
     - 1, 3, 5, 9, 25, 37
     - 152.3 um
     - none
   * - 5
     - 261
     - 0
     - 95,557
     - 1, 7, 22
     - 72.0 um
     - none
   * - 6
     - 412
     - 0
     - 95,293
     - 1, 35, 48
     - 43.2 um
     - none
   * - 7
     - 386
     - 0
     - 95,665
     - 1, 24
     - 50.3 um
     - none
   * - 8
     - 215
     - 0
     - 96,994
     - 0, 1, 4, 17, 46, 61
     - 50.4 um
     - none
   * - 9
     - 231
     - 0
     - 96,236
     - 1, 2, 3, 5, 23, 37, 47
     - 87.0 um
     - none
   * - 10
     - 217
     - 0
     - 97,243
     - 1, 4, 21, 34
     - 82.9 um
     - none

No seed drew the window of ``spare_ao_1_6``. Only window 61 of seed 8 (x 188.3 to 199.3 um, y 39.1 to 50.3 um)
reached into that box, by 1.3 x 0.9 um at its north-west corner, where no changed wire lies. It held 2.1 um of
the clock leaf north of the group, at y 47 to 49 um. The nets of the LOST gates (``eco1_lost_n``,
``eco1_lost_kept``, ``eco1_lost_next``, ``net272`` and ``spare_ao_1_6_tie``) lay in no drawn window of any
seed. Of the drop net ``u_ao/_09632_`` the draws of seeds 4, 6, 9 and 10 held the same 8.9 um outside the
group's box. The deck therefore found nothing in that window, because it did not run there.

.. list-table::
   :header-rows: 1

   * - Draws on release 1.2's layout
     - Changed wire drawn
     - Window of ``spare_ao_1_6``
   * - run 27 and seeds 1 to 3
     - 175.2 of 319.2 um
     - not drawn
   * - run 27 and seeds 1 to 10
     - 177.2 of 319.2 um
     - not drawn

The 2.0 um gained is the clock leaf in window 61 of seed 8. Every wire of the ID side had been drawn before.

Each seed took 3.6 to 6.9 minutes, the longer ones while other jobs loaded the machine, and its largest
process peaked at 2.2 GB.

Not checked: the deck has still not run on the window of ``spare_ao_1_6``, so the LOST gates' own wiring and
most of the drop net are read only by the router's own check and sign-off's routing check, which found 0
violations, 0 shorts and 0 opens in run 29. Seeds above 10 were not run. The seeds read the work tree's GDS,
not that of run 29, and no check other than drc ran.

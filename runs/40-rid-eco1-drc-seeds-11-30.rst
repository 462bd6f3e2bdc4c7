Run 40: rid_eco1, the drc check alone with seeds 11 to 30, and the window of the LOST group
============================================================================================

Sign-off's DRC runs the deck on 63 of the die's 315 windows of about 10 um, and ``--seed`` draws others. In
eleven draws on release 1.2's layout (run 27 and seeds 1 to 10, run 30) no window held the LOST group
``spare_ao_1_6`` (x 198 to 208 um, y 29 to 40 um), so the deck had never read the wiring of the LOST flop,
its NOR2 and AO21 and the NAND2 at ``rpt_data[47]``. This run repeated the drc check alone with seeds 11 to
30, in two streams of one seed at a time at 6 cores each, on the layout in the work tree's build folder::

  signoff run signoff/rid_eco1.toml --only drc --seed N -j 6 --out build/signoff/rid_eco1-drc-seedN

That layout's routed DEF has the digest of the release (``c7923daf...``); its GDS, streamed there from the
same DEF, has the digest ``4a75bea5...``, while the release run's (run 39) is ``e193bb17...``. So the seed
that drew the group ran again on the release run's GDS, in the clean checkout of run 39 at 12 cores, with
the same result. ``make eco-drc-windows ECO_DRC_RUNS=...`` measured the changed nets' wire in each draw.

Every seed passed with no judged marker (94,766 to 97,712 stock markers in 14 rules, not judged), in 388 to
473 s a seed. Seed 27 drew window 61, x 198.4 to 207.6 um and y 29.2 to 40.4 um, which holds the group's box
whole::

  PASS  drc          3 of 3 items passed, 419 s           (work tree's GDS; 236 s on run 39's GDS)
          note: the deck ran on 63 of the die's 315 windows; --seed draws others
          note: 96952 markers lie in 14 rules that stock blocks break too, and are not judged

  drc windows: eco1_lost_kept: 1.0 of 1.0 um of wire drawn, windows 61
  drc windows: eco1_lost_n: 3.8 of 3.8 um of wire drawn, windows 61
  drc windows: eco1_lost_next: 1.4 of 1.4 um of wire drawn, windows 61
  drc windows: net272: 17.3 of 17.3 um of wire drawn, windows 54 61
  drc windows: spare_ao_1_6_tie: 4.1 of 4.1 um of wire drawn, windows 61
  drc windows: u_ao/_09632_: 35.5 of 59.8 um of wire drawn, windows 54 61 62
  drc windows: 168.6 of 319.2 um of the changed nets' wire lies in drawn windows

The five nets of the LOST gates lie wholly in drawn windows of seed 27, and the deck found no judged marker
there, on either GDS. Seeds 11, 12, 14, 17, 25 and 26 drew only the window north of the group (y 39.1 to
50.3 um), which reaches 0.9 um into its box; the other seeds drew neither.

.. list-table::
   :header-rows: 1

   * - Draws on release 1.2's layout
     - Changed wire drawn (of 319.2 um)
     - Window of ``spare_ao_1_6``
   * - run 27 and seeds 1 to 10 (run 30)
     - 177.2 um
     - not drawn
   * - seeds 4 to 30 together
     - 303.9 um
     - drawn by seed 27, window 61

Changed wire drawn by each seed alone (um): 11: 156.9, 12: 84.4, 13: 65.7, 14: 160.3, 15: 24.2, 16: 33.1,
17: 182.8, 18: 58.4, 19: 20.1, 20: 62.9, 21: 46.9, 22: 77.9, 23: 98.4, 24: 112.4, 25: 188.4, 26: 92.7,
27: 168.6, 28: 68.6, 29: 114.8, 30: 77.4.

Not checked: 15.3 um of the drop net ``u_ao/_09632_`` lie in no window of seeds 4 to 30; the router's
check and sign-off's routing check read it, and the routing check passed in runs 29 and 39. The
folders of seeds 1 to 3 are no longer in the build folder, so the sum above leaves their draws out. Only
the drc check ran, and the seeds other than 27 read the work tree's GDS, not run 39's.

Run 49: rid_950mhz on the mended sources
========================================

Synthesis
---------

The mended RTL synthesizes at 1.052 ns, with the grade's settings unchanged, to another netlist than release
1.0's: 43,440 cells against 43,514 for the sources before the mend at the same synthesis script, and a worst
slack of -100.0 ps under ideal clocks against +27.0 ps (the worst paths from ``rpt_ready`` into the report FIFO).
Two syntheses of the same sources gave the same netlist, so the change comes from the mend alone, and nearly
every unit's netlist differs. After the tree's repair, 5,202 endpoints missed, by 99.8 ps at worst, in the lane
partial products.

First layout
------------

Sign-off's slack check of the first layout (commit cb51471) missed setup at SS by 65.1 ps on 113 of 20,881
endpoints, from ``u_lane0.op_b[20]`` to ``u_lane0.part_low[47]`` through a row of full adders in LVT and RVT.
The repair hook after global routing then swapped thresholds alone for the grade (``RID_ROUTE_VT_SWAP``, commit
6699c75): each cell keeps its footprint and place, no cell joins a domain, and hold is repaired after it. It
swapped 1,295 cells, and the slack check passed with setup +24.0 ps (a port path from ``rpt_ready``) and hold
+6.9 ps. The placed timing at SS with ideal clocks reads -8.7 ps on 5 endpoints (``make layout-timing``), within
the 5% of the period that the grade allows there.

That layout failed the release run (run 47) on the slew of ``test_mode``'s nets (0.366 ns against 0.32 ns at the
switched clock gate's test enable, 0.345 ns into the ingest) and on its wire length against release 1.0's record
(+2.6%). The grade now also repairs the slew of ``test_mode``'s nets on the global routes
(``RID_ROUTE_SLEW_REPAIR``, commit bea4db0), as ``rid_lp`` does.

Sign-off
--------

On the layout with both repairs, sign-off's electrical and slack checks passed first (19 and 54 items: setup
+25.1 ps, hold +6.6 ps), and ``signoff run signoff/rid_950mhz.toml --record`` in the work tree then gave::

  PASS  electrical   19 of 19 items passed, 190 s
  PASS  slack        54 of 54 items passed, 197 s
  PASS  ir           3 of 3 items passed, 934 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       12 of 12 items passed, 204 s
  SIGNOFF PASS rid_950mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It passed every item in the modes ``func``, ``rim_off`` and ``shift`` at SS, TT and FF and wrote the grade's rows
of ``runs/signoff.csv``. Setup is +25.1 ps at SS (+7,103 ps in ``shift``), hold +6.6 ps at FF, hclk +556.8 ps and
+14.8 ps, the paths between the clocks +260.5 ps at SS in ``func``; power at the peak interval 58.24 mW with drops
of 0.75%, 1.48% and 1.27% on VDD_AO, VDD_RIM and VSS; 50,597 cells placed, utilization 54.24%, wire 340,435 um
(release 1.0: 331,670). The routed DEF and database have the digests ``e1a08ffb...`` and ``21097896...``.

``make DESIGN=rid_950mhz checks`` passed on the same layout: scan shift, power sequencing with 26,507 checks and
0 unknown, clock insertion and skew 270.4 and 35.1 ps at SS and 186.5 and 31.4 ps at FF, SLVT share 7.7%, the
routed floorplan, spare check and survivors. ``make DESIGN=rid_950mhz handoff`` wrote the hand-off views of this layout
with the view and power-intent checks and the one-library check beside ``rid`` and ``rid16``; all passed (15 views, ``LIBRARY PASS``). The
grade's release 1.1 still needs a release run from a clean checkout; none ran in this session after the mend of
the slew.

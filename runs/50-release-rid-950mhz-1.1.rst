Run 50: release run of every level on the mended sources, rid_950mhz 1.1
=========================================================================

A fresh clone of commit 7fa377f, with an empty build folder, ran ``make signoff``, which takes every released
level in turn under the release bars: ``rid`` with its change ``rid_eco1``, then ``rid16``, then ``rid_950mhz``.
The commit holds the COMMIT mend, the change joined on ``rid``'s new database, both of the grade's repairs on
the global routes (threshold swaps and the slew of ``test_mode``'s nets) and the records of runs 45, 46 and 49.
The run started at 21:27 UTC and ended at 23:18 UTC (111 minutes) with make status 0::

  SIGNOFF PASS rid: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rid_eco1: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS rid16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rid_950mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every layout rebuilt with the digests of the work tree's builds: ``rid`` ``c34328dd...`` and ``84c26af2...``
(routed DEF and database, which ``make eco-start`` held to ``eco/start.sha256``: ``START PASS``), ``rid_eco1``
``81c35290...``, ``rid16`` ``36695648...`` and ``rid_950mhz`` ``e1a08ffb...`` and ``21097896...``, those of run
49. The record check passed at each level (20 figures for ``rid`` and ``rid_eco1``, 21 for ``rid16`` and the
grade), so no figure moved by more than 2% from runs 45, 46, 49 and, for ``rid_eco1``, release 1.2's record.
The faults check caught all 11 faults of ``rid``, 8 of ``rid_eco1``, 11 of ``rid16`` and 12 of the grade.

The grade's sign-off, as the run printed it::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 34 s
  PASS  equiv        6 of 6 items passed, 140 s
  PASS  electrical   19 of 19 items passed, 144 s
  PASS  slack        54 of 54 items passed, 152 s
  PASS  lvs          7 of 7 items passed, 206 s
  PASS  routing      5 of 5 items passed, 520 s
  PASS  drc          3 of 3 items passed, 601 s
  PASS  gatesim      24 of 24 items passed, 621 s
  PASS  mutants      2 of 2 items passed, 678 s
  PASS  power        4 of 4 items passed, 699 s
  PASS  rtl          7 of 7 items passed, 758 s
  PASS  ir           3 of 3 items passed, 795 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       12 of 12 items passed, 227 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS rid_950mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The grade's figures equal run 49's: setup +25.1 ps at SS, hold +6.6 ps at FF, 58.24 mW at the peak interval
(105,560 to 105,634 ns), drops of 0.75%, 1.48% and 1.27% on VDD_AO, VDD_RIM and VSS, the worst slew at SS
0.216 ns (``u_rim/u_ingest/u_ram0/hold10824/Y``, against 0.32 ns), 50,597 cells placed, 54.24% utilization,
340,435 um of wire, and 531 of 10,017 registers of the RTL proof left to 64 random runs of 20,000 cycles, with
no difference.

The COMMIT that a core reset overtakes
--------------------------------------

The locked testbench's ``test=handshakes`` passed at every level, in both of its runs (plain, and from random
register values with seed 1), on the RTL (sign-off's bench check) and on the synthesized and routed netlists
(its gatesim check, from seeds 1, 2 and 3 and from all ones): 2 RTL and 4 netlist items at each of ``rid``,
``rid_eco1``, ``rid16`` and ``rid_950mhz``.

Own checks and hand-off views
-----------------------------

At every level, on the same layouts: scan shift (8 chains intact; the grade's chain 6 holds 2,108 flops with
LOST), power sequencing with 0 unknown values (25,430 checks at ``rid`` and ``rid16``, 26,916 at ``rid_eco1``,
26,507 at the grade), the clock report at SS and FF (the grade 270.4 and 35.1 ps, 186.5 and 31.4 ps; ``rid`` 273.9
and 33.4 ps, 184.5 and 26.1 ps), the SLVT share (6.2% and 7.7%), the routed floorplan, the spare check (the
grade's farthest cell 19.2 um) and the survivor testbench. The change's start, configuration (29 entries) and
change-list checks passed (17 nets on M1 to M5 and V1 to V4, equal to the committed list), as did its spare check
(8 spares joined). Each level wrote its 15 hand-off views, and the view agreement, power-intent (77 outputs
clamped) and one-library checks passed; the grade's library check compared 639 shared names and searched 36 views
beside ``rid`` and ``rid16``. The hand-off views of ``rid`` and of the grade equal those of the work tree's builds
(``rid``'s of run 45, the grade's of run 49) byte for byte, but for the time stamps inside the GDS files: with the
time stamps of the GDS library and structures set to zero, the two GDS files of each level have one digest.

``make eco-drc-windows`` on this run's sign-off of ``rid_eco1``: 125.0 of the change's 318.8 um of wire lies
in drawn windows, as in run 47.

After the run, on its build of the grade: ``make layout-timing DESIGN=rid_950mhz`` gave -8.7 ps of setup at SS
on 5 endpoints of the placement under ideal clocks (``rim_off``, as in run 49), ``make rail-power
DESIGN=rid_950mhz`` split the 58.24 mW into 4.31 mW on VDD_AO and 53.93 mW on VDD_RIM, and
``scripts/clock_slack.py`` on the sign-off timing gave the clock table of run 49: ``clk_core`` +25.1 ps at SS
and +6.6 ps at FF, ``hclk`` +556.8 ps and +14.8 ps, and +260.5 ps between the clocks at SS in ``func``
(+689.9 ps in ``rim_off`` and ``shift``).

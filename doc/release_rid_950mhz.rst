Release notes of rid_950mhz
===========================

Release 1.1
-----------

``rid_950mhz`` is the 950 MHz speed grade of ``rid``. Release 1.1 is release
1.3 of ``rid`` (LOST in ``rpt_data[47]``, ID 0x5249_4402, and a COMMIT that a
core reset overtakes requested again) with ``clk_core`` at 1.052 ns, in a new
layout of the grade's flow. It is tagged ``rid_950mhz-v1.1`` and replaces
release 1.0.1, which can lose that COMMIT. The plan derives the grade's
budgets (Plan of rid, Speed grade rid_950mhz), and the integration notes say
what changes at the chip (Integration notes for rid, Speed grade
rid_950mhz).

What changed
~~~~~~~~~~~~

In release 1.0 a COMMIT could be lost when a core reset overtook it. If
COMMIT_BUSY still read 1 in the last read before STATUS.CORE_RESET read 1,
COMMIT_BUSY fell in the read that first showed CORE_RESET, with CFG_VALID
clear (STATUS 0x004), and the request was not made again, so CTRL.ENABLE
could not power the switched domain up until software wrote COMMIT again. The
request side of COMMIT now confirms a commit only while the core side is out
of reset (commit cb51471), as in ``rid`` 1.3 (Release notes of rid, Release
1.3). The testbench's ``test=handshakes`` holds the case. Nothing else changed
at the ports and registers.

Synthesis of the mended RTL at 1.052 ns gives another netlist than release
1.0's, with a worst slack of -100.0 ps under ideal clocks (run 47) against
+27.0 ps (run 31). The grade's flow therefore repairs twice more on the global
routes, in the grade only (``flow/designs/rid_950mhz.mk``, read by
``flow/route_repair.tcl``):

* setup by threshold swaps alone (``RID_ROUTE_VT_SWAP``). A swap keeps the
  cell's footprint and place, so no cell joins a domain, and hold is repaired
  after it. Without it the layout missed setup at SS by 65.1 ps in the lane
  partial products (run 49);
* slew, with the nets of ``test_mode`` included (``RID_ROUTE_SLEW_REPAIR``,
  as in ``rid_lp``). The constraints hold ``test_mode`` at 0, which hides
  those nets from the flow's other repairs; without it they reached 0.366 ns
  at SS at the switched clock gate's test enable, against 0.32 ns (run 47).

Sign-off
~~~~~~~~

The release run (run 50 in Layout runs of rid, rid16 and rid_950mhz) was
``make signoff`` from a fresh clone of commit 7fa377f with an empty build
folder, under the release bars. It rebuilt every level and ended::

  SIGNOFF PASS rid: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rid_eco1: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS rid16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rid_950mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each layout has the digests of the work tree's build. The record check
compared the grade's 21 figures with those that run 49 recorded from the same
layout, and none moved. The locked ``test=handshakes`` passed on the RTL and
on the synthesized and routed netlists of every level. The own checks passed
on the same layout (scan, power sequencing with 0 unknown values in 26,507
checks, clock tree, SLVT share, routed floorplan, spares and survivors), and
so did the 15 hand-off views with the view, power-intent and one-library
checks. The worst slew at SS is 0.216 ns. Between commit 7fa377f and the
tagged commit only documents and run records changed.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die, the outline, the pins, the bumps and the power grids did not
change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (runs 31 and 32)
     - Release 1.1 (run 50)
   * - cells synthesized
     - 43,506
     - 43,432
   * - cells placed, utilization of the routed layout
     - 50,436, 54.22%
     - 50,597, 54.24%
   * - SLVT share of the routed layout
     - 5.2%
     - 7.7%
   * - ``clk_core`` setup at SS, hold at FF
     - +19.3 ps, +5.8 ps
     - +25.1 ps, +6.6 ps
   * - ``clk_core`` insertion delay and skew, SS and FF
     - 282.2 and 46.7 ps, 189.7 and 34.6 ps
     - 270.4 and 35.1 ps, 186.5 and 31.4 ps
   * - wire length
     - 331,669 um
     - 340,435 um
   * - power at the peak interval
     - 58.15 mW
     - 58.24 mW
   * - static drop, VDD_AO, VDD_RIM and VSS
     - 0.72%, 1.49%, 1.27%
     - 0.75%, 1.48%, 1.27%

The sections after the release notes describe release 1.1's layout. Run 49
built it in the work tree with the same digests, and the slack of the path
classes, which only run 49 measured, names that run. Figures of synthesis and
of placement before the clock tree come from run 47, because the route
repairs run after them.

Release 1.0.1
-------------

Release 1.0.1 changes only a check and documents. Its layout is that of release
1.0, with the same digests, and so are its figures.

The release run of 1.0 (run 39) did not repeat from a clean checkout on another
machine. There, ``make signoff`` from a fresh clone of commit 46ba28d signed off
``rid``, ``rid_eco1`` and ``rid16`` with their release digests, but the grade's
faults check failed: the fault ``smp_ready_unclamped`` ran into sign-off's
time-out of 60 minutes. The power-sequencing testbench waited for ``smp_ready``
after the second power-up without a bound, and its only stop was 200 us of
simulated time, about an hour at this netlist's speed. Whether the unclamped
``smp_ready`` came back after the rail returned depended on the order of
events at the release of the switched domain's forced nets, which the simulator
keeps only as far as it can on several threads. On this project's machine every
run ended within two minutes, as in run 39.

The check is fixed at its cause (run 41 in Layout runs of rid, rid16 and
rid_950mhz): every wait of the power-sequencing testbench ends after a bounded
number of cycles with a message that names its phase, the first unknown value
on an always-on output ends the run, the time limit is 20 us, and the run takes
the simulator on one thread with its repeat option. The clean runs keep every
count (26,507 checks for the grade), and each level's planted fault now fails
within a minute.

Release 1.0.1 is tagged ``rid_950mhz-v1.0.1``. Its release run (run 41) was ``make
signoff`` from a fresh clone of commit 8d7bab0 with an empty build folder under
the release bars. It ended SIGNOFF PASS for ``rid``, ``rid_eco1``, ``rid16`` and
``rid_950mhz`` with the layout digests of their releases (the grade's
``e77f934b...`` and ``ade11041...``), and the fault ``smp_ready_unclamped`` took
3 s at the grade. Between commit 8d7bab0 and the tag, documents and the
scripts of the derivative ``rid_lp`` changed, and the floorplan check now lets a
cell of the switched group that repair named after a clamp stand in the switched
region, which no layout of the grade holds.

Release 1.0
-----------

Release 1.0 of ``rid_950mhz`` is release 1.2 of ``rid`` (the change
``rid_eco1``, with LOST in ``rpt_data[47]`` and ID 0x5249_4402) closed with
``clk_core`` at 1.052 ns in a layout of its own. No RTL changed for the speed.
The grade's own synthesis settings, ``rid``'s layout flow unchanged and an
outline derived from the grade's netlist made up the difference.

Release 1.0 is commit eddd06f, tagged ``rid_950mhz-v1.0``, and is signed off. Its release run
(run 39 in Layout runs of rid, rid16 and rid_950mhz) was ``make signoff``
from a clean checkout of commit 93624d1 with an empty build folder, under the
release bars. It rebuilt every level and ended SIGNOFF PASS for ``rid``,
``rid_eco1``, ``rid16`` and ``rid_950mhz``, each with the layout digests of its
release (the grade's those of runs 32 to 34), and the own checks and the
hand-off views of each passed on the same layouts. The list of open items was
empty. Only documents changed between commit 93624d1 and the tagged commit.

Release 1.0's figures come from its first full pass (run 32), whose layout
the release run rebuilt with the same digests, from its synthesis (run 31),
and from runs 34 and 38, which signed off the same layout with the testbench
whose busy bounds follow both clock periods. Sign-off's record check compared
the grade's 21 figures with those of ``runs/signoff.csv`` in runs 38 and 39,
and none moved. Release 1.1 sets the main ones against its own (Figures
against release 1.0).

What differs from rid
---------------------

Ports, registers, reset rules, the power sequence, the modes and the power
intent are those of ``rid`` 1.3. Every instance below the top keeps its name in
``rid``. These are the differences that you see at the block's boundary. The
figures of ``rid`` are those of release 1.2 (run 29), and the release notes
of ``rid`` give release 1.3's (Release notes of rid, Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 28 30 30 12

   * - Item
     - ``rid`` 1.2 (run 29)
     - ``rid_950mhz``
     - Source
   * - ``clk_core``
     - 1.176 ns (850 MHz)
     - 1.052 ns (950 MHz)
     - limits
   * - window of 512 samples
     - 65,536 cycles, 77.1 us
     - 65,536 cycles, 68.9 us
     - run 50
   * - ``pwr_req`` low after a fall, at least
     - 1,024 ``clk_core`` cycles, 1.204 us
     - 1,024 ``clk_core`` cycles, 1.077 us
     - interface
   * - COMMIT_BUSY and CLEAR_BUSY
     - 13 to 21 ``hclk`` cycles
     - 12 to 21 ``hclk`` cycles
     - interface
   * - a COMMIT that a core reset overtakes
     - can be lost
     - is requested again, as in ``rid`` 1.3
     - interface
   * - die
     - 208.656 x 149.04 um, 31,098.1 um2
     - 209.412 x 149.58 um, 31,323.8 um2
     - run 50
   * - bump grid, first column
     - x = 50.656 um
     - x = 51.412 um, the same net at every site
     - plan
   * - power at the peak interval
     - 51.59 mW (run 29)
     - 58.24 mW
     - run 50
   * - ID and CONFIG
     - 0x5249_4402, 8 columns
     - the same
     - integration notes
   * - LOST flop
     - a spare on no scan chain
     - synthesized, on scan chain 6
     - run 50
   * - names of the views and GDS library
     - ``rid``
     - ``rid_950mhz``
     - run 50
   * - worst setup at SS, ``func`` and ``rim_off`` (``shift``)
     - +42.6 ps (+7,072.8 ps)
     - +25.1 ps (+7,103.1 ps)
     - run 50
   * - worst hold at FF, every mode
     - +7.8 ps
     - +6.6 ps
     - run 50
   * - ``clk_core`` insertion delay and skew at SS
     - 271.2 and 35.9 ps
     - 270.4 and 35.1 ps
     - run 50
   * - SLVT share of the cells
     - 7.0%
     - 7.7%
     - run 50
   * - static drop, VDD_AO, VDD_RIM and VSS
     - 0.76%, 1.20%, 1.14%
     - 0.75%, 1.48%, 1.27%
     - run 50

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

Drive ``clk_core`` at 1.052 ns. Everything else in the clocking is as in
``rid``: ``hclk`` at 2.5 ns (400 MHz), the shift clocks at 10 ns, 35 ps of
setup and 8 ps of hold uncertainty on ``clk_core``, 75 ps and 8 ps on
``hclk``, and a 5% OCV derate. The port budgets keep their values in ps, so your
side of each port has the time that it had with ``rid``, while the block keeps
124 ps less inside.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Budget
     - Left inside at 1.176 ns
     - Left inside at 1.052 ns
   * - ``smp_valid``, ``smp_data``, ``smp_strobe``, ``smp_ready``,
       ``pwr_req``
     - 500 ps
     - 641 ps
     - 517 ps
   * - ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - 470 ps
     - 671 ps
     - 547 ps
   * - AHB-Lite, ``hresetn`` (on ``hclk``)
     - 1,000 ps
     - 1,425 ps
     - 1,425 ps

The bounds of ``pwr_ack``, ``rst_core_n`` and the paths between the clocks
are one ``clk_core`` period, so they are 1.052 ns in the grade.

Power handshake, status and ID
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``pwr_req`` holdoff is still 1,024 ``clk_core`` cycles after every fall
and after every core reset. At 950 MHz these last 1.077 us against 1.204 us at
850 MHz, so your board must notice a fall of ``pwr_req`` within 1.077 us.
Every testbench run of the grade checks the holdoff at 1.052 ns, and the
power-sequencing run of the routed netlist at 1.052 ns found 0 unknown values
in 26,507 checks (run 50).

STATUS.COMMIT_BUSY and CLEAR_BUSY stay 1 for 12 to 21 ``hclk`` cycles,
against 13 to 21 at 850 MHz, because their handshake to ``clk_core`` and back
ends sooner. The interface document derives the range from the two clock
periods (Interface of rid, Status snapshot and CLEAR), and ``make busy-range``
sweeps the clock phase to measure it, also with writes right after a core
reset (run 34 and run 35). Software that times the busy bits must allow for
12 cycles. As in ``rid``, they stay longer while the core side is in reset.

ID reads 0x5249_4402 and CONFIG reads 8 columns, as in ``rid`` 1.2 and 1.3.
Software cannot tell the grade from ``rid`` 1.3 by ID or CONFIG. LOST follows
the rules of ``rid`` 1.2 and 1.3 (Interface of rid, Reports).

Outline, pins and bumps
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script derives the outline from the grade's synthesized netlist
by ``rid``'s rule, 54% utilization in a 1.4:1 die with the core height rounded
up to a pair of rows. The die is 209.412 x 149.58 um (31,323.8 um2), with a
core of 207.252 x 147.42 um (546 rows, 30,553.1 um2) and a routed utilization
of 54.24% (run 50). That is 0.756 um wider and 0.54 um taller than ``rid``.
The grade's limits (``signoff/rid_950mhz.limits.toml``) hold the die area as a
goal of 31,250 to 31,400 um2, and run 50 found 31,324 um2.

The regions, macros and pins follow ``rid``'s rules at positions that follow
the outline. The always-on L is a south strip 16.2 um high and an east strip
10.044 um wide, and the switched rectangle runs from (1.08, 18.36) to
(197.208, 148.5) um. The four sample SRAMs stand in a row under the north
edge (x 57.6 to 146.6 um) and the four CUSUM SRAMs in a 2 x 2 block (x 157.6 to
197.2 um, y 18.4 to 103.4 um), each with ``rid``'s channels. The pins stand on
the same edges in the same order: ``clk_core`` and ``rst_core_n`` in the
first 8 um of the south edge, the other south pins from 10 to 196.3 um, the
samples on the north edge from 57.6 to 146.6 um, ``smp_ready`` over the east
strip, and the report port on the east edge from 17.3 to 47.3 um. The LEF
abstract gives the exact pin places.

The bump grid keeps ``rid``'s 50 um pitch, its rows and the net of every site,
with the last column over the east strip, and moves 0.756 um east with the
outline. A package or chip distribution laid for ``rid`` must move its sites
by that much. ``make bump-table DESIGN=rid_950mhz`` prints the table from the
floorplan.

.. list-table::
   :header-rows: 1

   * - Site
     - Net
     - ``rid`` 1.2, centre (um)
     - ``rid_950mhz``, centre (um)
   * - A1
     - VSS
     - (50.656, 9.180)
     - (51.412, 9.180)
   * - A2
     - VDD_AO
     - (100.656, 9.180)
     - (101.412, 9.180)
   * - A3
     - VSS
     - (150.656, 9.180)
     - (151.412, 9.180)
   * - A4
     - VDD_AO
     - (200.656, 9.180)
     - (201.412, 9.180)
   * - B1
     - VDD_RIM
     - (50.656, 59.180)
     - (51.412, 59.180)
   * - B2
     - VSS
     - (100.656, 59.180)
     - (101.412, 59.180)
   * - B3
     - VDD_RIM
     - (150.656, 59.180)
     - (151.412, 59.180)
   * - B4
     - VSS
     - (200.656, 59.180)
     - (201.412, 59.180)
   * - C1
     - VSS
     - (50.656, 109.180)
     - (51.412, 109.180)
   * - C2
     - VDD_RIM
     - (100.656, 109.180)
     - (101.412, 109.180)
   * - C3
     - VSS
     - (150.656, 109.180)
     - (151.412, 109.180)
   * - C4
     - VDD_AO
     - (200.656, 109.180)
     - (201.412, 109.180)
   * - total
     - VDD_AO 3, VDD_RIM 3, VSS 6
     - 12
     - 12

The power grids, the switched mesh included, are those of ``rid`` from
release 1.1.

Power and IR drop
~~~~~~~~~~~~~~~~~

Sign-off measured the power over the peak interval of the sustained run at
1.052 ns (105,560 to 105,634 ns, 70 cycles). The specification's SRAM
estimates of 1.0 and 0.7 mW each at 850 MHz are scaled by 1.176/1.052 and
rounded up to 1.12 and 0.79 mW, as the grade's limits hold them. The plan
estimated the power by scaling every part but leakage by the same factor.
``make rail-power DESIGN=rid_950mhz`` splits sign-off's power between the
rails.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rid`` 1.2 (run 29)
     - ``rid_950mhz``
   * - power at the peak interval
     - 51.59 mW
     - 58.24 mW (run 50), 1% above the estimate of 57.58 mW
   * - VDD_AO and VDD_RIM
     - 3.87 and 47.73 mW
     - 4.31 and 53.93 mW (run 50)
   * - SRAM estimate, each 256x128 and 256x64
     - 1.0 and 0.7 mW
     - 1.12 and 0.79 mW
   * - static drop VDD_AO
     - 0.76% (5.29 mV)
     - 0.75% (5.27 mV) (run 50)
   * - static drop VDD_RIM
     - 1.20% (8.40 mV)
     - 1.48% (10.3 mV), at a flop of the ingest unit (run 50)
   * - static drop VSS
     - 1.14% (7.95 mV)
     - 1.27% (8.88 mV), at CUSUM SRAM 2 (run 50)

The limit is 2.4% of each rail at the peak interval's power. Size the supplies
for about 13% more power than ``rid`` draws at the peak interval.

LOST and scan
~~~~~~~~~~~~~

In ``rid`` 1.2 and 1.3 the LOST flop is an always-on spare that the metal-only
change wired in, with its scan input and enable tied low, so it stands on no
chain. In the grade, synthesis builds LOST (``u_ao/u_rpt.lost``) from the
patched RTL as an ordinary register, and the scan insertion puts it on chain
6, the always-on ``clk_core`` chain. The chain grows from 2,107 flops to
2,108, and the scan shift run passed all 8 chains intact (run 50). Scan
therefore reaches the LOST flop, which ``rid`` leaves to functional tests.
Scan shift can set LOST, so a core reset must follow every use of
``test_mode``, as for ``rid``.

Implementation
~~~~~~~~~~~~~~

Synthesis of the grade counts a 5% derate on the paths between registers, as
placed timing and sign-off do, aims at 95% of the period and builds at high
effort. These settings apply only to the grade's top, so the netlists of
``rid`` and ``rid16`` do not depend on them. Under ideal clocks synthesis
leaves a worst slack of -100.0 ps, and placed at SS before the clock tree the
netlist misses ``clk_core`` by 28.8 ps (run 47). The repairs after the clock
tree and on the global routes close the difference.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rid`` 1.2
     - ``rid_950mhz``
   * - cells synthesized
     - 44,050 (patched RTL, run 27)
     - 43,432 (run 50)
   * - cells placed, spares
     - 51,238, 504 in 42 groups (run 29)
     - 50,597, 504 in 42 groups, farthest cell 19.2 um (run 50)
   * - standard cell area, utilization
     - 7,911.5 um2, 54.43% (run 29)
     - 7,975.7 um2, 54.24% (run 50)
   * - SLVT share
     - 7.0% (run 29)
     - 7.7% (run 50), 5.5% synthesized (run 47)
   * - ``clk_core`` insertion delay and skew, SS
     - 271.2 and 35.9 ps (run 29)
     - 270.4 and 35.1 ps (run 50)
   * - ``clk_core`` insertion delay and skew, FF
     - 187.9 and 32.6 ps (run 29)
     - 186.5 and 31.4 ps (run 50)
   * - port skew
     - 16.2 ps (run 29)
     - 13.1 ps (run 50)
   * - wire length
     - 332,320 um (run 27)
     - 340,435 um (run 50)

The layout runs ``rid``'s flow at 8 threads with two more steps on the
global routes. Setup is repaired again by threshold swaps alone
(``RID_ROUTE_VT_SWAP``), and hold after it. Slew is repaired with the nets of
``test_mode`` included (``RID_ROUTE_SLEW_REPAIR``), because the switched clock
gate's test enable and the ingest unit's inputs on that net otherwise exceed
0.32 ns at SS. Detailed routing ends with 0 violations (run 50). The clock
tree keeps ``rid``'s structure, within the limits of 350 ps and 80 ps.

The worst slack of each clock at SS and FF, from sign-off's timing of run 50
with extracted parasitics (``scripts/clock_slack.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slack
     - ``rid`` 1.2 (run 29)
     - ``rid_950mhz`` (run 50)
   * - ``clk_core`` setup at SS, ``func`` and ``rim_off`` (FF)
     - +42.6 ps (+382.6)
     - +25.1 ps (+267.3)
   * - ``clk_core`` setup at SS, ``shift``
     - +7,072.8 ps
     - +7,103.1 ps
   * - ``clk_core`` hold at FF (SS), every mode
     - +7.8 ps (+28.5)
     - +6.6 ps (+28.0)
   * - ``hclk`` setup at SS, ``func`` and ``rim_off`` (FF)
     - +468.6 ps (+969.9)
     - +556.8 ps (+1,002.7)
   * - ``hclk`` hold at FF (SS), every mode
     - +14.3 ps (+39.3)
     - +14.8 ps (+39.7)
   * - between the clocks at SS, ``func`` (``rim_off`` and ``shift``)
     - +407.0 ps (+849.7)
     - +260.5 ps (+689.9)
   * - between the clocks at FF, ``func`` (``rim_off`` and ``shift``)
     - +529.8 ps (+1,012.8)
     - +398.0 ps (+873.9)

The worst setup path runs from the port ``rpt_ready`` into the report FIFO
(``u_ao/u_rpt.entry[2][43]``). The worst hold is the scan path in lane 1 of
the quadratic-form engine from ``u_rim/u_qf/u_lane1.ys_a[1]`` to
``ys_a[16]``. The classes that the plan found failing at 1.052 ns on release
1.1's layout of ``rid``, and the paths of release 1.2's change, stand as
follows at SS in ``func`` and ``rim_off`` (run 49, sign-off's slack of each
endpoint, grouped by register name):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Paths
     - Worst slack
     - Endpoints below 50 ps
   * - lane partial products
     - +30.9 ps
     - 16
   * - correlator accumulators
     - +26.7 ps
     - 20
   * - lane products
     - +66.9 ps
     - 0
   * - report FIFO from ``rpt_ready``
     - +25.1 ps
     - 24
   * - detector
     - +138.0 ps
     - 0
   * - LOST flop from ``rpt_ready`` (1.2: +366.2 ps), hold at FF +46.1 ps
       (1.2: +44.4 ps)
     - +249.6 ps
     - 0
   * - ``rpt_data[47]`` in its 470 ps budget (1.2: +447.6 ps)
     - +388.2 ps
     - 0
   * - ``ahb_haddr`` into ``ahb_hrdata[1]`` (1.2: +468.6 ps)
     - +556.9 ps
     - 0

Sign-off configuration and views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/rid_950mhz.toml`` includes the grade's limits and carries every entry
of ``rid_eco1``'s configuration that is not a file of the layout, which
``make grade-config`` checks. Its faults plant errors in the own checks, the
configuration comparison, the survivor testbench and the busy bits (one more
acknowledge stage, caught by ``test=regs``, and a busy derivation that is
wrong at 0.95 ns, caught by ``make busy-range``). Run 49 caught all 12 of
them. ``make handoff DESIGN=rid_950mhz`` writes the 15 hand-off views into
``build/rid_950mhz/handoff/`` under the name ``rid_950mhz``. The view check,
the power-intent check (77 outputs clamped) and the one-library check with
the views of ``rid`` and ``rid16`` passed in run 50 (639 shared names
compared, 36 views searched, each corner timed with the three blocks together
and alone).

Verification
------------

The grade runs release 1.3's RTL and its testbench of twelve runs, with
``clk_core`` at 1.052 ns. The testbench, which the lock holds, derives the
busy range of ``test=regs`` from both clock periods (Interface of rid, Status
snapshot and CLEAR), and every run passed at 1.052 ns in run 50. The figures
below are run 47's for ``rid_eco1`` and run 50's for the grade.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - ``rid_eco1`` at 850 MHz (run 47)
     - ``rid_950mhz`` at 950 MHz (run 50)
   * - testbench, twelve runs
     - 16 of 16 items
     - 16 of 16 items
   * - gate-level simulation of the synthesized and routed netlists
     - 24 of 24 items
     - 24 of 24 items
   * - coverage of lines and branches of the patched RTL
     - 100% and 100% (699 lines, 306 branches)
     - 100% and 100% (699 lines, 306 branches)
   * - mutants caught, all and control logic
     - 27 of 30 (90%) and 20 of 20 (100%)
     - 27 of 30 (90%) and 20 of 20 (100%)

The three survivors are the same at both periods: the clamp of the window
start pulse held open, the switched clock gate's test enable held low and a
bit of one column's ``move`` held low. No port shows them. The survivor
testbench (``make survivors DESIGN=rid_950mhz``) catches each through checks
inside the block, and sign-off plants each as a fault.

The equivalence check proved every register and output of the routed netlist
equal to the synthesized one. The check against the RTL proved the outputs,
clocks and resets, and left 531 of 31,006 compare points to 20,000 random
cycles, in the lanes' partial products (run 50). The survivor testbench passed
on the grade's sources (run 50).

Open items
----------

What follows rests on estimates or was not checked:

* The DRC deck ran on a draw of 63 of the die's 315 windows (run 50).
* The SRAMs are the PDK's abstract macros, with typical-only timing views and
  no layout. Every figure through them is an estimate: the timing of their
  paths, their power (the scaled estimates of 1.12 and 0.79 mW each on top of
  their Liberty power) and the drops on VDD_RIM and VSS. They must be replaced
  by real memories of the same outline and pins before tape-out, and the
  sign-off run again.
* LVS traced metal and vias to the cells' pins without extracting devices.
* 531 of 31,006 compare points of the netlist proof rest on 20,000 random
  cycles (run 50, and 525 of 31,006 in ``rid_eco1`` in run 47).
* ``rid16`` lacks LOST and reads ID 0x5249_4401, in its release 1.1 too. The
  grade and ``rid`` 1.2 and 1.3 have it.
* DROPPED's saturation is reached in no simulation (Design review of rid,
  row E8).
* The activity for power comes from a simulation without cell delays, so
  glitch power is left out.

Rebuilding
----------

``make signoff DESIGN=rid_950mhz`` builds the grade in ``build/rid_950mhz/``
from the committed files and signs it off under the release bars, and
``make signoff`` without ``DESIGN`` does the same for every level in turn,
the grade last. Release 1.1's layout, built in the release run (run 50)
and before it in the work tree (run 49), has these digests:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``6_final.def``
     - ``e1a08ffbcf88ac44815af718c7da0f2ce193b234eb65c8f2dca4509cb8ce9c35``
   * - ``6_final.odb``
     - ``210978964b5b1f5402f927fb40e8096a7132afa4c1596d53fb8edc29c14032c6``

Release 1.0.1's layout, tagged ``rid_950mhz-v1.0.1``, has the digests
``e77f934b...`` and ``ade11041...`` (Release 1.0.1).

Release notes of rid
====================

Release 1.3
-----------

Release 1.3 of ``rid`` is tagged ``v1.3``. It keeps the function of release
1.2 (LOST in ``rpt_data[47]``, ID 0x5249_4402) and requests a COMMIT again
when a core reset overtakes it (Interface of rid, Resets and Releases).
Software cannot tell it from release 1.2 by ID. As in release 1.2, the
release is the level ``rid_eco1``, which the change's stage makes in the
metal layers from ``rid``'s routed database, and that database is signed off
as the level ``rid``.

A clean checkout of commit 9d2a5fb, with an empty build folder, ran ``make
signoff`` for the three released levels in one go in 154 minutes (run 47 in
Layout runs of rid, rid16 and rid_950mhz). Sign-off under the release bars
ended with the verdicts below for the change and for its start, with
``signoff/pending`` empty, and the start, configuration and change-list
checks, the own checks, the spare check, the view check, the power-intent
check and the one-library check with ``rid16``'s views passed on the changed
layout::

  SIGNOFF PASS rid: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  frozen       16 of 16 items passed, 197 s
  PASS  equiv        6 of 6 items passed, 216 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       8 of 8 items passed, 284 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rid_eco1: 31 passed; not applicable: antenna, rebuilt, levels
  START PASS: 2 files equal their digests
  CONFIG PASS: 29 entries of rid carried over
  change list: 17 nets, layers touched M1 M2 M3 M4 M5 V1 V2 V3 V4
  change list: equal to the committed one
  power_seq: 26916 checks, 1046 register reads, 14 reports, 1 with LOST, 0 unknown
  power: spares by domain and rail: PD_AO on VDD_AO 110 cells (8 used) and 10 ties, PD_RIM on VDD_RIM 352 cells (0 used) and 32 ties
  LIBRARY PASS: the views of rid, rid16 stand in one library

The same run signed off ``rid16`` (``SIGNOFF PASS rid16: 30 passed``) but
not the speed grade, whose electrical and record checks failed (Release notes
of rid_950mhz), so ``make signoff`` ended with status 2.

What changed
~~~~~~~~~~~~

* Function. The request side of COMMIT confirmed a commit on CFG_VALID as
  the snapshot held it at the ``hclk`` edge before, so in the read that first
  showed CORE_RESET, COMMIT_BUSY could fall with CFG_VALID clear. The request
  was then lost, and CTRL.ENABLE could not power the switched domain up until
  software wrote COMMIT again. The commit is now confirmed only while the
  core is out of reset (cb51471). The testbench's ``test=handshakes`` holds
  the case with core resets 8 to 20.6 ``hclk`` cycles after a COMMIT and
  STATUS read in every cycle. Both of its runs failed on the sources before
  the correction, and they pass now.
* Start. ``rid``'s own sources carry the correction, so ``make`` builds a new
  routed database for ``rid`` (release 1.1's function with the correction),
  whose digests ``eco/start.sha256`` holds. Synthesis numbers the nets anew,
  so the stage joins the change of release 1.2 to the nets of the same
  function in the new netlist.
* Bit 47. On the new database the FIFO's bit-47 ``QN`` net and the port
  buffer's input run up to M7, and a stage that tapped them would take out
  their M6 and M7 wiring, which the frozen layers forbid. The NAND2 therefore
  takes the bit from the hold buffer on that ``QN`` beside the flop
  (``u_ao/net6663``, on M2 and M3). It drives ``rpt_data[47]`` through the
  group's spare ``BUFx2`` (``spare_ao_1_6_bufx2``), because sign-off's
  electrical check requires a buffer between every port and its logic. The port
  buffer ``output272`` stays in place with its output open.
* Extent. The stage uses eight spares (seven in release 1.2), joins or cuts
  27 pins, changes 17 nets and routes them with 0 violations. It touches M1
  to M5 and V1 to V4, M5 and V4 only where the old wiring of the ``clk_core``
  leaf was taken out, so M6 to M9 and V5 to V8 are as in ``rid``'s database.
  The change's goal on nets routed again is 17 (16 in release 1.2).

Change list
~~~~~~~~~~~

The stage writes the pins that it joins, and ``make eco-change-list-update``
turns them and the two routed DEF files into the tables below. ``make
eco-change-list`` holds every rebuild to them.

.. include:: eco1_changes.inc

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.3 come from the release run (run 47), and those of
release 1.2 from its record run (run 27), which its release run repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - clk_core setup, SS
     - +42.6 ps
     - +45.5 ps
   * - clk_core hold, FF (SS, TT)
     - +7.8 ps (+28.5, +15.6)
     - +6.0 ps (+26.0, +15.8)
   * - hclk setup SS, hold FF
     - +468.6, +14.3 ps
     - +468.3, +12.4 ps
   * - between clocks, SS, ``func`` (``rim_off``)
     - +407.0 (+849.7) ps
     - +338.1 (+835.3) ps
   * - clk_core insertion and skew, SS
     - 271.2, 35.9 ps
     - 273.9, 33.4 ps
   * - clk_core insertion and skew, FF
     - 187.9, 32.6 ps
     - 186.2, 27.8 ps
   * - SLVT share, utilization
     - 7.0%, 54.43%
     - 6.2%, 54.26%
   * - cells synthesized from the patched RTL, cells placed, spares used
     - 44,050, 51,238, 7
     - 44,302, 50,749, 8
   * - peak power, drops on VDD_AO, VDD_RIM, VSS
     - 51.59 mW, 0.76, 1.20, 1.14%
     - 51.73 mW, 0.69, 1.18, 1.14%

These figures moved with ``rid``'s new database, whose own sign-off gives
the same setup, power and drops and 0.1 ps less hold at FF (run 45, equal in
run 47). The worst path between the clocks in ``func`` now runs from
``pwr_ack`` to ``smp_ready``, and hclk's worst setup ends at
``ahb_hrdata[7]``, not at the ID bits. The change itself moved the clock
figures at FF by 1.7 ps, because the leaf that took the LOST flop gained a
sink and was routed again on M2 to M4.

The change's own paths, from sign-off's timing in ``func`` (``rim_off``
gives the same), with ``rid``'s database of run 47 in parentheses where it
has the path:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - the drop and transfer conditions into the LOST flop (worst setup
       from ``rpt_ready``; 1.2: +366.2 ps at SS)
     - +379.3 ps
     - +526.3 ps
     - +99.7 ps
     - +43.9 ps
   * - ``rpt_data[47]`` under its 470 ps output budget, from the FIFO's bit
       47 through the hold buffer, the NAND2 and the spare buffer (``rid``:
       +408.1 ps at SS; 1.2: +447.6 ps)
     - +350.8 ps
     - +493.0 ps
     - +114.7 ps
     - +62.1 ps
   * - ID's read data, ``ahb_hrdata[1]`` under AHB-Lite's 1,000 ps (``rid``:
       +611.1 ps; 1.2: +468.6 ps)
     - +511.5 ps
     - +983.0 ps
     - +157.3 ps
     - +72.7 ps
   * - ``ahb_hrdata[0]`` (``rid``: +613.0 ps; 1.2: +478.1 ps)
     - +516.8 ps
     - +983.5 ps
     - +179.9 ps
     - +82.9 ps

Through the hold buffer, the NAND2 and the spare buffer, ``rpt_data[47]``
has 57.3 ps less setup slack at SS than in ``rid``'s database, where an
inverter and the port buffer drive it.

Rebuilding
~~~~~~~~~~

``make`` rebuilds ``rid``'s layout in ``build/rid/`` from the committed
files, and ``make eco-layout`` then builds release 1.3's in
``build/rid_eco1/``, after ``make eco-start`` has held ``rid``'s routed DEF
and database to the digests in ``eco/start.sha256``. ``make signoff`` does
both, signs off both levels and then ``rid16`` and ``rid_950mhz``, with the
layout flow and the change's stage at their pinned 8 threads. ``make
eco-checks`` writes the hand-off views of release 1.3 into
``build/rid_eco1/handoff/``.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``rid`` ``6_final.def`` (the start)
     - ``c34328dd6f49820cb120957bc3cf450ee21e2acbc616827177f226b57716b15c``
   * - ``rid`` ``6_final.odb`` (the start)
     - ``84c26af22e72a8cfc5d3505cbba8a400d4aeb4726b3f80c7d0f6cf6a86dd3e68``
   * - 1.3 ``6_final.def``
     - ``81c352908e592545eb971035418490c49901d6233d4e485c02268c550dff7b56``
   * - 1.3 ``6_final.odb``
     - ``3e9885449d47d7090a608ca80a48c0cb696b5b0b5da49828a40ceab68315011e``

Two builds agree: the layouts of ``rid`` and of the change built in this
repository's work tree for run 45, and those of the release run, built from a
clean checkout, have these digests. ``rid16``'s routed DEF of run 46 equals
that of the release run
(``36695648bb2da140b92316493eba8825319eea0f8dc159bbca804b1558402359``).

Open, or resting on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The LOST flop is on no scan chain, so scan tests neither it nor its
  next-state gates nor the LOST input of the NAND2 (Integration notes for
  rid, Test mode and scan).
* Sign-off's DRC in run 47 drew 63 of 315 windows, which held 125.0 of the
  318.8 um of the changed nets' wire (``make eco-drc-windows``). None of
  them held any wire of the LOST gates' nets, of ``rpt_data[47]``, of the
  drop net ``u_ao/_09690_``, of ``eco1_read_not_id`` or of the spare ties,
  so only the router's check and sign-off's routing check read those nets.
* The port buffer ``output272`` stays in place with its output open, still
  driven by its inverter, because a metal-only change removes no cell.
* DROPPED's saturation is the RTL of release 1.0 and is not reached in any
  simulation (design review row E8).
* The estimates of release 1.1 stand: abstract SRAMs, LVS without devices,
  and the compare points of the RTL check that rest on random cycles (525 of
  31,006 in run 47).

Release 1.2
-----------

Release 1.2 of ``rid`` is commit 11f803a, tagged ``v1.2``. It changes the
function of release 1.1 in the metal layers alone: the report gains LOST in
``rpt_data[47]``, and ID reads 0x5249_4402, whose low byte is the revision
of the logic. The interface gives both (Interface of rid, Reports and
Releases), and the plan gives how the change is made (Plan of rid, Engineering
change of release 1.2). The change is signed off as its own level,
``rid_eco1``, on a layout made by a scripted stage on release 1.1's routed
database, which ``make`` at that commit rebuilds from the unchanged RTL,
testbench and scripts of release 1.1.

A clean checkout of that commit, with an empty build folder, ran ``make
signoff`` in one go in 57 minutes (run 29 in Layout runs of rid and rid16).
Sign-off under the release bars ended with the verdicts below for the change
and for its start, with ``signoff/pending`` empty, and the start, configuration
and change-list checks, the own checks, the spare check, the view check, the
power-intent check and the one-library check with ``rid16``'s views passed on
the changed layout::

  PASS  frozen       16 of 16 items passed, 156 s
  PASS  equiv        6 of 6 items passed, 168 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       8 of 8 items passed, 301 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rid_eco1: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS rid: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  START PASS: 2 files equal their digests
  CONFIG PASS: 29 entries of rid carried over
  change list: equal to the committed one
  power_seq: 26916 checks, 1046 register reads, 14 reports, 1 with LOST, 0 unknown
  power: spares by domain and rail: PD_AO on VDD_AO 110 cells (7 used) and 10 ties, PD_RIM on VDD_RIM 352 cells (0 used) and 32 ties
  LIBRARY PASS: the views of rid, rid16 stand in one library

The commits after it up to 16833f3, which recorded the release run, changed
only documents and the report of DRC windows (``scripts/eco_drc_windows.py``),
not the layout or any check.

What changed
~~~~~~~~~~~~

* Function. LOST is a register of the report port on ``clk_core``, set at
  an edge where a report is dropped at a full FIFO and shown in bit 47 of the
  head report. ID's low byte is 0x02. Every other port and register behaves
  as in release 1.1, and software tells release 1.2 apart by ID.
* Sources. The RTL, model and testbench changes are patches in ``eco/``
  (the RTL, the testbench, and the testbenches of the power-sequencing run
  and the survivor run), which ``make eco-sources`` applies to a copy in
  ``build/rid_eco1/src``. The testbench keeps twelve runs, with the new run
  ``test=lost`` and the ID read in ``test=regs``.
* Layout. ``make eco-layout`` joins 25 pins of seven always-on spares, routes
  the 16 nets whose pins change on M2 to M4 around every other net's wiring,
  and runs the flow's final stage. No cell is added, removed, moved or
  resized, and every spare keeps its name.
* Sign-off. ``signoff/rid_eco1.toml`` includes the same locked limits and
  holds every entry of ``rid.toml`` that is not a file of the layout, which
  ``make eco-config`` compares. It adds a ``[frozen]`` table on release 1.1's
  routed DEF, goals on the frozen figures, and five faults of the change's own
  checks. ``make signoff`` runs it after ``rid``'s, with the start's digests
  (``make eco-start``), the change list (``make eco-change-list``) and the own
  checks and hand-off of the changed layout (``make eco-checks``).
* Views. The hand-off views of release 1.2 are written from the changed
  layout into ``build/rid_eco1/handoff/`` under the names of ``rid``, and
  stand in one library with ``rid16``'s. Only the netlists, the SPEF, the
  timing views and the GDS differ from release 1.1's; the LEF abstract and
  the bump sites are the same.

Change list
~~~~~~~~~~~

The stage writes the pins that it joins, and ``make eco-change-list-update``
turns them and the two routed DEF files into tables. At commit 11f803a these
release notes give release 1.2's tables, which ``make eco-change-list`` held
every rebuild of that commit to. They list the seven spares above, 25 pins
and 16 nets, and the ``NAND2`` drives the input of ``rpt_data[47]``'s port
buffer.

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Why the change touches them
   * - M2, M3, M4 and V2, V3
     - The new wiring of the 16 nets. The routing session keeps to these
       layers, the lowest that reach every pin without a detour.
   * - M1 and V1
     - The vias onto the joined pins, which lie on M1. No new wire runs on
       M1.
   * - M5 and V4
     - Four tapped nets ran partly on M5: the clock leaf, the drop net, the
       reset-or-transfer net and the FIFO's inverted bit 47. The router routes
       anew every net with wire above its top layer, so these four were routed
       again whole on M2 to M4, and their M5 wire and V4 vias went. Nothing new
       lies on M5 or V4.

M6, M7, M8 and M9, and V5 to V8, are exactly as in release 1.1, which
sign-off's frozen check holds.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.2 come from the record run of the change (run 27 in
Layout runs of rid and rid16), which the release run repeated, and those of
release 1.1 from its record run (run 24). Only the change's paths moved by more than 5 ps or 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - clk_core setup, SS
     - +42.6 ps
     - +42.6 ps
   * - clk_core hold, FF (SS, TT)
     - +7.8 ps (+28.5, +15.6)
     - +7.8 ps (+28.5, +15.6)
   * - hclk setup SS, hold FF
     - +491.8, +14.3 ps
     - +468.6, +14.3 ps
   * - between clocks, SS, ``func`` (``rim_off``)
     - +406.9 (+886.0) ps
     - +407.0 (+849.7) ps
   * - clk_core insertion and skew, SS
     - 271.0, 35.6 ps
     - 271.2, 35.9 ps
   * - clk_core insertion and skew, FF
     - 187.7, 32.5 ps
     - 187.9, 32.6 ps
   * - SLVT share, utilization
     - 7.0%, 54.43%
     - 7.0%, 54.43%
   * - cells placed, spares used
     - 51,238, none
     - 51,238, 7
   * - peak power, drops on VDD_AO, VDD_RIM, VSS
     - 51.59 mW, 0.76, 1.20, 1.14%
     - 51.59 mW, 0.76, 1.20, 1.14%

hclk's setup at SS and the paths between the clocks in ``rim_off`` and
``shift`` (+1029.6 to +1012.8 ps at FF) end at ``ahb_hrdata[1]``, whose next
state now takes bit 0's through the spare AO21 and about 13 um of new wire,
from ``ahb_haddr`` and from the status snapshot. The clock figures moved by
0.3 ps at most, because the leaf that took the LOST flop gained a sink and was
routed again on M2 to M4.

The change's own paths, from sign-off's timing in ``func`` (``rim_off``
gives the same):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - the drop and transfer conditions into the LOST flop (worst from
       ``rpt_ready``)
     - +366.2 ps
     - +519.1 ps
     - +100.6 ps
     - +44.4 ps
   * - ``rpt_data[47]`` under its 470 ps output budget (1.1: +498.9 ps at SS)
     - +447.6 ps
     - +551.8 ps
     - +132.1 ps
     - +71.2 ps
   * - ID's read data, ``ahb_hrdata[1]`` under AHB-Lite's 1,000 ps (1.1:
       +646.5 ps)
     - +468.6 ps
     - +977.9 ps
     - +153.2 ps
     - +68.2 ps
   * - ``ahb_hrdata[0]`` (1.1: +621.8 ps)
     - +478.1 ps
     - +977.5 ps
     - +182.1 ps
     - +81.4 ps

Sign-off's DRC draws 63 of the die's 315 windows of about 10 um. In run 27
windows 1, 2, 3, 10 and 26 held 126.4 of the 319.2 um of the changed nets'
wire: the ID gates' nets, and parts of the clock leaf, the FIFO's bit 47 net
and the reset-or-transfer net. Three more runs of the drc check alone on the
same layout, with seeds 1, 2 and 3, passed, and the four draws together held
175.2 um, every wire of the ID side among them (``make eco-drc-windows
ECO_DRC_RUNS=...``). The window of ``spare_ao_1_6`` (x 198 to 208 um, y 29 to
40 um) was in none of the four draws. Seven more runs of the drc check alone,
with seeds 4 to 10 (run 30), passed and drew it in none either, and the
eleven draws together held 177.2 um. The deck has therefore not read the LOST
gates' own wiring, nor most of the drop net; the router's check and
sign-off's routing check found no violation there. After the release, the drc
check alone with seeds 11 to 30 (run 40) passed every draw, and seed 27 drew
the window of ``spare_ao_1_6`` with the five nets of the LOST gates whole, on
the work tree's GDS and on that of a clean rebuild (run 39), with no judged
marker. Seeds 4 to 30 together held 303.9 um, all but 15.3 um of the drop
net.

Rebuilding 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~

At commit 11f803a (tag ``v1.2``), ``make`` rebuilds release 1.1's layout in
``build/rid/`` from the committed files, and ``make eco-layout`` then builds
release 1.2's in ``build/rid_eco1/``, after ``make eco-start`` has held 1.1's
routed DEF and database to these digests:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - 1.1 ``6_final.def`` (the start)
     - ``f6c307581a72317523228cb40e69dca771672208462e0e3a6324613ab4a68b1d``
   * - 1.1 ``6_final.odb`` (the start)
     - ``451b70fc8c9524bbbf47f9255e50c32acf14eecf99b08ad5a2071ee4be8f4845``
   * - 1.2 ``6_final.def``
     - ``c7923daff721ec6759234b366204e927fb3e0d7607623c401b2954a2fce7c414``
   * - 1.2 ``6_final.odb``
     - ``fc9545f1ab92e271d348bd135f9be6a318153652ce9d2e17cb9e91eda2605f10``

At that commit, ``make signoff`` does both and signs off both levels. The
layout flow and the change's stage run at 8 threads, the count pinned in their make includes. Two
builds agree: the layouts of runs 27 and 28, built in this repository's work
tree, and those of the release run, built from a clean checkout, have these
digests, and ``rid16``'s routed DEF is its release's
(``d9827b865515058ce47921377e31d689ad6008ac265a6ab6e7e48ebe825beb46``).
``make eco-checks`` writes the hand-off views of release 1.2 into
``build/rid_eco1/handoff/``.

Open, or resting on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``rid16`` lacks LOST and reads ID 0x5249_4401 until a layout of its own
  takes the change.
* The LOST flop is on no scan chain, so scan tests neither it nor its
  next-state gates nor the LOST input of the NAND2 at ``rpt_data[47]``
  (Integration notes for rid, Test mode and scan).
* Sign-off's DRC draws 63 of 315 windows, and in eleven draws (run 27 and
  seeds 1 to 10, run 30) none held the wiring around ``spare_ao_1_6``. Seed
  27 drew it later and passed (run 40); 15.3 um of the drop net
  ``u_ao/_09632_`` still lie in no drawn window.
* DROPPED's saturation is the RTL of release 1.0 and is not reached in any
  simulation (design review row E8).
* The inverter that drove the input of ``rpt_data[47]``'s port buffer stays
  in place with its output open, because a metal-only change removes no
  cell.
* The estimates of release 1.1 stand: abstract SRAMs, LVS without devices,
  and the compare points of the RTL check that rest on random cycles.

Release 1.1
-----------

Release 1.1 of ``rid`` is commit a1f6152, tagged ``v1.1``. It is a new layout
of the netlist of release 1.0: the RTL, the constraints and the UPF are
unchanged, so synthesis gives the same 44,266 cells and sign-off's
equivalence proof holds the new layout to the same RTL. A clean checkout of
that commit, with an empty build folder, ran ``make signoff`` in one go
(run 25 in Layout runs of rid and rid16). Sign-off under the release bars
(``--release``) ended with the verdict below, ``signoff/pending`` empty, and
the project's own checks, the view check, the power-intent check and the
one-library check with ``rid16``'s views passed on the same layout::

  PASS  mutants      2 of 2 items passed, 735 s
  PASS  ir           3 of 3 items passed, 904 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       11 of 11 items passed, 622 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rid: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SCAN PASS
  POWER SEQ PASS
  clock: SS insertion delay 271.0 ps, skew 35.6 ps over flops and SRAMs
  clock: FF insertion delay 187.7 ps, skew 32.5 ps over flops and SRAMs
  vt: SLVT share 7.0%, limit 25%
    PASS  utilization      16507 of 30330 um2, 54.43% (target 54% +-0.5%)
  SPARES PASS
  SURVIVORS PASS
  views: abstract, netlist and 3 timing views agree
  power: the layout agrees with the domains, rails and isolation of the power intent
  LIBRARY PASS: the views of rid, rid16 stand in one library
  handoff: 15 views in /work/clean-r11/build/rid/handoff

What changed
~~~~~~~~~~~~

* Spare cells. 42 groups of 12 cells (504 cells, 1% of the placed cells)
  stand on a grid of each region, so that every register and gate has a
  group of its own region within 20 um: 32 groups on VDD_RIM and 10 on
  VDD_AO. A group holds two inverters, two buffers, a NAND2, a NOR2, an
  AND-OR, an OR-AND, an XOR, an AO22 for a mux, a scan flop of the kind the
  logic uses and the tie cell that holds every input. The plan derives the
  grid and the mix (Plan of rid, Spare cells), and the integration notes
  list every group and how a metal-only change uses it (Integration notes
  for rid, Spare cells). ``make spare-check`` holds the routed layout to the
  table, and the power-intent and scan checks count the spares.
* Bump grid. The grid is laid as ``rid16``'s, with its last column over the
  always-on east strip, so that VDD_AO has a site there (see Bump sites
  against release 1.0 below).
* Switched mesh. The switched grid's M8 and M9 mesh has the always-on pitch
  (1.7 um straps at 5.4 um), twice the straps of release 1.0, because the new
  grid has three VDD_RIM sites instead of four. M8 and M9 carry no signal.
* Views. The hand-off views are those of release 1.0, written from the new
  layout. The LEF abstract carries the new bump sites, and the netlists
  carry the spare cells, which no port reaches. ``rid.gds`` keeps the GDS
  library name ``LIB``. ``make signoff`` now also builds ``rid16``'s views
  and runs the one-library check with them.
* Tests. The survivor testbench (``make survivors``) catches the three
  mutants that survive sign-off's count (14, 18 and 27), on the RTL through
  checks inside the block, and sign-off plants each as a fault. It runs in
  CI and in ``make checks``. The faults check also plants a spare on the
  other region's rail, which the power-intent check and the spare check
  each catch.
* Checks. The floorplan check holds the routed layout's utilization to 54%
  within half a point (``make routed-floorplan``).

Bump sites against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps its 50 um pitch and its three rows at y = 9.18, 59.18 and
109.18 um, and moves 21.328 um east. A package or chip distribution laid for
release 1.0 must be laid again for this table. Site names are those of the
integration notes (Integration notes for rid, Supplies and bumps).

.. list-table::
   :header-rows: 1

   * - Site
     - Release 1.0, centre (um)
     - Release 1.0, net
     - Release 1.1, centre (um)
     - Release 1.1, net
   * - A1
     - (29.328, 9.180)
     - VDD_AO
     - (50.656, 9.180)
     - VSS
   * - A2
     - (79.328, 9.180)
     - VSS
     - (100.656, 9.180)
     - VDD_AO
   * - A3
     - (129.328, 9.180)
     - VDD_AO
     - (150.656, 9.180)
     - VSS
   * - A4
     - (179.328, 9.180)
     - VSS
     - (200.656, 9.180)
     - VDD_AO
   * - B1
     - (29.328, 59.180)
     - VSS
     - (50.656, 59.180)
     - VDD_RIM
   * - B2
     - (79.328, 59.180)
     - VDD_RIM
     - (100.656, 59.180)
     - VSS
   * - B3
     - (129.328, 59.180)
     - VSS
     - (150.656, 59.180)
     - VDD_RIM
   * - B4
     - (179.328, 59.180)
     - VDD_RIM
     - (200.656, 59.180)
     - VSS
   * - C1
     - (29.328, 109.180)
     - VDD_RIM
     - (50.656, 109.180)
     - VSS
   * - C2
     - (79.328, 109.180)
     - VSS
     - (100.656, 109.180)
     - VDD_RIM
   * - C3
     - (129.328, 109.180)
     - VDD_RIM
     - (150.656, 109.180)
     - VSS
   * - C4
     - (179.328, 109.180)
     - VSS
     - (200.656, 109.180)
     - VDD_AO
   * - total
     - 12
     - VDD_AO 2, VDD_RIM 4, VSS 6
     - 12
     - VDD_AO 3, VDD_RIM 3, VSS 6

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's figures are those of its release run (run 14), and release
1.1's those of its release run (run 25), which equal the record run (run 24).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``clk_core`` setup at SS, ``func`` and ``rim_off``
     - +35.4 ps
     - +42.6 ps
   * - ``clk_core`` setup at SS, ``shift``
     - +7,070.4 ps
     - +7,072.9 ps
   * - ``clk_core`` hold at FF (SS, TT)
     - +8.9 ps (+30.0, +16.7)
     - +7.8 ps (+28.5, +15.6)
   * - ``hclk`` setup at SS
     - +501.5 ps
     - +491.8 ps
   * - ``hclk`` hold at FF (SS)
     - +13.0 ps (+37.1)
     - +14.3 ps (+39.3)
   * - paths between the clocks at SS, ``func`` (``rim_off``)
     - +384.3 ps (+856.5)
     - +406.9 ps (+886.0)
   * - ``clk_core`` insertion delay at SS (FF)
     - 276.7 ps (186.6)
     - 271.0 ps (187.7)
   * - ``clk_core`` skew at SS (FF)
     - 43.2 ps (32.8)
     - 35.6 ps (32.5)
   * - SLVT share
     - 6.4%
     - 7.0%
   * - cells synthesized
     - 44,266
     - 44,266
   * - cells placed (spares)
     - 49,600 (none)
     - 51,238 (504)
   * - standard cell area
     - 7,762.9 um2
     - 7,911.5 um2
   * - utilization
     - 53.94%
     - 54.43%
   * - wire length
     - 329,136 um
     - 332,145 um
   * - power at the peak interval
     - 51.62 mW
     - 51.59 mW
   * - static drop VDD_AO, VDD_RIM, VSS
     - 2.24%, 1.78%, 1.39%
     - 0.76%, 1.20%, 1.14%
   * - mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - faults of the own checks
     - 6 of 6
     - 10 of 10

Every figure that moved by more than 5 ps or 2% moved because the placement
and the repairs that follow it changed, and for no other reason: the netlist
from synthesis, the constraints and the clock tree's structure are those of
release 1.0. The spares are added after global placement, so legalization
moves the cells around each group, and the rest of the flow then works on a
different placement.

* Setup of ``clk_core`` rose by 7.2 ps. The repair after the clock tree started
  further from closure, at -81.2 ps against -52.1 ps, and went further: it
  inserted 1,330 buffers and resized 13,353 cells, against 364 and 39 in a
  rebuild of release 1.0 on the same machine, and ended with more slack on
  the worst paths. The worst path is now in the first lane of the
  quadratic-form engine.
* Setup of ``hclk`` fell by 9.7 ps, on the AHB-Lite read path from the
  address inputs through the read mux into the read data register. The paths
  bounded by a maximum delay gained 22.6 ps in ``func``, where the worst now
  runs from ``pwr_ack`` into the report hold register, and 29.5 ps in
  ``rim_off``. These are always-on paths in the south strip, whose cells
  moved with the placement around the always-on spare groups.
* The ``clk_core`` tree has 254 cells against 284, built on the new sink
  places, so its insertion delay at SS is 5.7 ps shorter and its skew 7.6 ps
  lower.
* The SLVT share rose from 6.4% to 7.0% of cells, because the larger repair
  after the tree swapped more cells to SLVT.
* The placed cells rose by 3.3%: 504 are spares and about 1,100 are the
  repair's buffers. The cell area rose by 1.9%, and utilization from 53.94%
  to 54.43%.
* The static drops fell on every rail, by the bump grid and the mesh alone:
  VDD_AO to a third, VDD_RIM and VSS by a third and a fifth.

Rebuilding
~~~~~~~~~~

``make signoff`` on a clean checkout of the release commit rebuilds every
result from the committed files, with the layout flow at its pinned 8
threads. The routed database is the start of the next change, so it must
rebuild exactly. Two builds agree: the routed DEF of run 24, built in this
repository's work tree, and that of the release run, built from a clean
checkout, have the same digest, and so do their routed databases
(``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``6_final.def``
     - ``f6c307581a72317523228cb40e69dca771672208462e0e3a6324613ab4a68b1d``
   * - ``6_final.odb``
     - ``451b70fc8c9524bbbf47f9255e50c32acf14eecf99b08ad5a2071ee4be8f4845``

Both runs used 8 threads, the count pinned in the layout make include, and
the ``rid16`` layout that they rebuilt for the one-library check has the
routed DEF of ``rid16``'s release 1.0. The hand-off views of the two runs are
equal byte for byte, except the time stamps inside ``rid.gds``. The release
run took 39 minutes, of which sign-off took about 25.

The hand-off views, their list and how to use them are those of release 1.0
below, with the bump sites above.

Open, or resting on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAMs are abstract macros with typical-only views and no layout, so
  every figure through them, the power and the drops on VDD_RIM and VSS are
  estimates. They must be replaced by real memories of the same outline and
  pins before tape-out.
* DRC ran on a draw of 63 of the die's 315 windows, LVS traced metal and
  vias to the cells' pins without extracting devices, and 523 of about 31,000
  compare points of the netlist proof rest on 20,000 random cycles.
* Sign-off's mutant count still shows survivors 14, 18 and 27, because its
  testbench may not reach inside the block and no port shows them. The
  survivor testbench catches them on the RTL, and the integration notes give
  the reasons (Integration notes for rid, Sign-off status).
* A metal-only change that uses a spare flop must join its clock pin to a
  leaf of the tree and time that leaf again, as the integration notes say.

Release 1.0
-----------

Release 1.0 of ``rid`` is commit 4c2b717, tagged ``v1.0``. A clean
checkout of that commit, with an empty build folder, ran ``make signoff`` in
one go (run 14 in Layout runs of rid and rid16). It rebuilt the model and its cases,
synthesis and its equivalence proof, and the layout to GDS, and wrote the
hand-off views. Sign-off under the release bars (``--release``) then ended
with the verdict below, ``signoff/pending`` empty, and the project's own
checks and the hand-off checks passed on the same layout::

  PASS  mutants      2 of 2 items passed, 521 s
  PASS  ir           3 of 3 items passed, 564 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       6 of 6 items passed, 458 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rid: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SCAN PASS
  POWER SEQ PASS
  clock: SS insertion delay 276.7 ps, skew 43.2 ps over flops and SRAMs
  clock: FF insertion delay 186.6 ps, skew 32.8 ps over flops and SRAMs
  vt: SLVT share 6.4%, limit 25%
  views: abstract, netlist and 3 timing views agree
  power: the layout agrees with the domains, rails and isolation of the power intent
  handoff: 15 views in build/handoff

The release contains:

* the RTL of ``rid`` with 8 columns, frozen at 1d5a565 and changed once since
  for design review row L3 (6573db3), with its testbench, reference model and
  test cases;
* the constraints of the modes ``func``, ``rim_off`` and ``shift``, the UPF,
  and the synthesis, floorplan, scan, grid, placement, clock tree, routing and
  hand-off scripts that ``make`` runs;
* the sign-off configuration with the specification's locked limits, and the
  faults that sign-off plants in the project's own checks;
* the specification (Plan of rid), the interface document (Interface of rid),
  the design review (Design review of rid), the integration notes
  (Integration notes for rid) and the run records (Layout runs of rid and rid16).

The hand-off views are not committed. ``make handoff`` writes them into
``build/handoff/`` from the routed layout, and ``build/handoff/SHA256SUMS``
of the release run lists them:

* ``rid.gds``, the layout;
* ``rid.lef``, the abstract with both rails' bump assignment;
* ``rid.upf``, the power intent;
* ``rid.v`` and ``rid.pg.v``, the netlist without and with supply
  connections;
* ``rid_func.sdc``, ``rid_rim_off.sdc`` and ``rid_shift.sdc``, the
  constraints of each mode;
* ``rid.spef``, the parasitics;
* ``rid_SS.lib``, ``rid_TT.lib`` and ``rid_FF.lib``, the timing views;
* ``rid_ir_VDD_AO.png``, ``rid_ir_VDD_RIM.png`` and ``rid_ir_VSS.png``, the
  static IR map of each rail, of which ``runs/`` holds small copies.

The run's figures equal those of run 13, which renewed the record: +35.4 ps
of setup at SS, +8.9 ps of hold at FF, static drops of 2.24% (VDD_AO),
1.78% (VDD_RIM) and 1.39% (VSS) against 2.4%, 49,600 placed cells and a die
of 208.656 x 149.04 um. The hand-off views of run 13 and of the release run
are equal byte for byte, except that the GDS files differ in the time stamps
of the library and of its 237 cells. The integration notes (Integration notes for rid)
give every figure and how to use the views.

Known limits
------------

The SRAMs are abstract macros with typical-only views and no layout, so every
figure through them is an estimate, and they must be replaced by real
memories of the same outline and pins before tape-out. Three mutants of the
draw survive, and no port shows them once a reset has acted. The points that
sign-off leaves uncovered are listed in the integration notes (Integration
notes for rid, What sign-off leaves uncovered).

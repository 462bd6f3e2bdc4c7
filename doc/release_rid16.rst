Release notes of rid16
======================

Release 1.1
-----------

``rid16`` is the 16-column derivative of ``rid``. Release 1.1 is release
1.0's function with one mend in the register block, in a new layout of the
same flow and outline. ``rid16`` has no spare cells, so a metal-only change
of release 1.0's layout was not open to it. Release 1.1 is tagged
``rid16-v1.1``.

What changed
~~~~~~~~~~~~

In release 1.0 a COMMIT could be lost when a core reset overtook it. If
COMMIT_BUSY still read 1 in the last read before STATUS.CORE_RESET read 1,
COMMIT_BUSY fell in the read that first showed CORE_RESET, with CFG_VALID
clear (STATUS 0x004), and the request was not made again. CTRL.ENABLE then
could not power the switched domain up until software wrote COMMIT again.
The request side of COMMIT now confirms a commit on CFG_VALID as the snapshot
reads in that cycle and only while the core side is out of reset (commit
cb51471), so such a commit is requested again and completes after the reset.
The testbench's ``test=handshakes`` holds the case, with core resets 8 to
20.6 ``hclk`` cycles after a COMMIT and STATUS read every cycle. On release
1.0's RTL both of its runs fail with "COMMIT_BUSY fell with CFG_VALID clear
(STATUS 0x004, read 18)".

Nothing else changed at the ports and registers. ID still reads 0x5249_4401,
CONFIG reads 16 columns and ``rpt_data[47]`` stays zero, as ``rid16`` has no
LOST (Interface of rid, Releases).

Sign-off
~~~~~~~~

Run 46 (in Layout runs of rid, rid16 and rid_950mhz) signed the new layout
off with ``signoff run signoff/rid16.toml --record``, which rewrote
``rid16``'s rows of ``runs/signoff.csv``, and ran the own checks with ``make
DESIGN=rid16 checks``::

  PASS  bench        15 of 15 items passed, 334 s
  PASS  mutants      2 of 2 items passed, 1323 s
  PASS  ir           3 of 3 items passed, 1587 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       10 of 10 items passed, 100 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rid16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SCAN PASS
  POWER SEQ PASS
  clock: SS insertion delay 284.5 ps, skew 38.2 ps over flops and SRAMs
  clock: FF insertion delay 197.7 ps, skew 33.7 ps over flops and SRAMs
  vt: SLVT share 5.8%, limit 25%
  check_floorplan: 0 failed
  SPARES PASS
  SURVIVORS PASS

Run 46 ran without the release bars, which plant one more fault. The hand-off
views' checks and the one-library check were not part of it.

The release run, run 47, was ``make signoff`` from a fresh clone of commit
9d2a5fb with an empty build folder under the release bars, for every released
level. It rebuilt ``rid16``'s layout with run 46's digests and ended
``SIGNOFF PASS rid16: 30 passed``, with 11 of 11 faults caught and the record
check's 21 figures within 2% of run 46's. The own checks gave run 46's
figures, and the hand-off views, the view check, the power-intent check and
the one-library check with ``rid`` (210 shared names compared) passed on the
same layout. In the same run ``rid`` and ``rid_eco1`` signed off, and the
speed grade failed sign-off's electrical and record checks (Release notes of
rid_950mhz, Release 1.1).

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's figures are those of its release run (run 20), whose layout
equals that of runs 17 to 19. The die and the outline did not change.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Release 1.0 (run 20)
     - Release 1.1 (run 46)
   * - ``clk_core`` setup at SS (``func``, ``rim_off``), hold at FF (TT)
     - +28.6 ps, +7.8 ps (+15.4 ps)
     - +29.7 ps, +5.5 ps (+15.2 ps)
   * - ``hclk`` setup at SS, hold at FF
     - +487.2 ps, +12.5 ps
     - +534.1 ps, +14.4 ps
   * - ``clk_core`` insertion delay and skew
     - 285.9 and 40.3 ps at SS, 192.1 and 28.1 ps at FF
     - 284.5 and 38.2 ps at SS, 197.7 and 33.7 ps at FF
   * - cells, synthesized and placed
     - 60,493 and 69,291
     - 61,033 and 69,412
   * - utilization of the routed layout, SLVT share
     - 54.17%, 6.1%
     - 54.09%, 5.8%
   * - power at the peak of the sustained run
     - 61.58 mW: VDD_AO 3.93 mW, VDD_RIM 57.65 mW
     - 61.65 mW: VDD_AO 3.92 mW, VDD_RIM 57.73 mW
   * - static drop at that power, against 2.4%
     - VDD_AO 0.41%, VDD_RIM 1.36%, VSS 1.20%
     - VDD_AO 0.39%, VDD_RIM 1.70%, VSS 1.06%
   * - throughput
     - 257 cycles a pass, 32,896 cycles (38.7 us) a window
     - the same
   * - scan shift
     - passed
     - 8 chains of 13,285 flops, longest 2,107, 0 errors
   * - power sequencing of the routed netlist
     - passed
     - 25,430 checks, 978 register reads, 7 reports, 0 unknown
   * - coverage and mutants
     - 100% of lines and branches; 28 of 30 mutants and 20 of 20 in the
       control logic
     - 100% of 703 lines and 304 branches; 28 of 30 and 20 of 20, the same
       two survivors
   * - netlist proof against the RTL
     - 520 of 40,813 compare points on random cycles
     - 521 of 40,813 compare points on random cycles
   * - faults of the own checks
     - 9 of 9 caught, under the release bars
     - 10 of 10 caught, without the release bars

The power of each rail comes from ``make rail-power DESIGN=rid16`` on the
sign-off output, and every power and drop figure is an estimate, as for
release 1.0 (see Open, and what rests on estimates). The worst slack of each
clock in each mode, printed by ``python3 scripts/clock_slack.py --timing
build/signoff/rid16/timing``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slack
     - Release 1.0
     - Release 1.1 (run 46)
   * - ``clk_core`` setup at SS, ``func`` and ``rim_off`` (FF)
     - +28.6 ps (+351.0)
     - +29.7 ps (+371.5 and +373.8)
   * - ``clk_core`` setup at SS, ``shift`` (FF)
     - +7,040.8 ps (+7,243.9)
     - +7,072.1 ps (+7,255.6)
   * - ``clk_core`` hold at FF (SS), every mode
     - +7.8 ps (+28.1)
     - +5.5 ps (+29.0)
   * - ``hclk`` setup at SS, ``func`` and ``rim_off`` (FF)
     - +487.2 ps (+983.9)
     - +534.1 ps (+989.4)
   * - ``hclk`` setup at SS, ``shift`` (FF)
     - +7,261.8 ps (+7,345.5)
     - +7,271.7 ps (+7,349.7)
   * - ``hclk`` hold at FF (SS), every mode
     - +12.5 ps (+34.7)
     - +14.4 ps (+39.2)
   * - between the clocks at SS, ``func`` (``rim_off`` and ``shift``)
     - +396.9 ps (+776.5)
     - +292.9 ps (+824.8)
   * - between the clocks at FF, ``func`` (``rim_off`` and ``shift``)
     - +526.3 ps (+983.8)
     - +463.9 ps (+1,010.2)

Rebuilding
~~~~~~~~~~

On a machine with the tools that the README lists::

  git clone <repository> rid && cd rid && git checkout rid16-v1.1
  mkdir -p /var/cache/rid-build && ln -sfn /var/cache/rid-build build
  make signoff DESIGN=rid16

As for release 1.0, the command builds ``rid``'s views in ``build/rid/`` for
the one-library check, and ``make ci`` is the test command. What release 1.0
says of the hand-off views and the estimates holds for release 1.1, with run
46's figures above. The release run rebuilt the layout with these digests:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``6_final.def``
     - ``36695648bb2da140b92316493eba8825319eea0f8dc159bbca804b1558402359``
   * - ``6_final.odb``
     - ``428ffe469679e5aee8b5378294ac86d856d433f8ae36827d983a9d3b72cc7091``

Release 1.0
-----------

Release 1.0 of ``rid16``, the 16-column derivative of ``rid``, is commit
644787d, tagged ``rid16-v1.0``. Release 1.0 of ``rid`` stays commit 4c2b717,
tagged ``v1.0``, and nothing of it changed: the sources of 644787d build
``rid``'s layout and views as release 1.0 built them (run 21 in Layout runs of
rid).

A clean checkout of 644787d, with an empty build folder, ran ``make signoff
DESIGN=rid16`` in one go, in 29 minutes (run 20 in Layout runs of rid and rid16). It
rebuilt the model and its cases, the bench check, synthesis and its
equivalence proof, the layout to GDS and the hand-off views of ``rid16``, and,
for the one-library step, the layout and views of ``rid`` by ``rid``'s own
make. Sign-off under the release bars (``--release``) then ended with the
verdict below, ``signoff/pending`` empty, and the project's own checks, the
view check, the power-intent check and the one-library check passed on the
same layout::

  PASS  mutants      2 of 2 items passed, 690 s
  PASS  ir           3 of 3 items passed, 861 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       9 of 9 items passed, 219 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS rid16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SCAN PASS
  POWER SEQ PASS
  clock: SS insertion delay 285.9 ps, skew 40.3 ps over flops and SRAMs
  clock: FF insertion delay 192.1 ps, skew 28.1 ps over flops and SRAMs
  vt: SLVT share 6.1%, limit 25%
  views: abstract, netlist and 3 timing views agree
  power: the layout agrees with the domains, rails and isolation of the power intent
  LIBRARY PASS: the views of rid16, rid stand in one library
  handoff: 15 views in build/rid16/handoff

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

* the RTL of ``rid``, frozen at 1d5a565 and changed once by 644787d, for
  design review row L3 (6573db3), and ``rtl/rid16.sv``, its top with 16
  columns, which ``scripts/derive_top.py`` writes and CI checks; the testbench,
  reference model and test cases, which take the top by the define
  ``RID_TOP``;
* the constraints of the modes ``func``, ``rim_off`` and ``shift`` and the
  UPF, which serve both designs, since every instance keeps its name;
* the synthesis, floorplan, scan, grid, placement, clock tree, routing and
  hand-off scripts that ``make`` runs, with ``rid16``'s own settings in
  ``mk/designs.mk`` and ``flow/config.mk``;
* the sign-off configuration ``signoff/rid16.toml`` with the specification's
  locked limits (``signoff/rid16.limits.toml``, which holds the die area as a
  goal of 36,400 to 36,550 um2) and the faults that sign-off plants in the
  project's own checks;
* the documents as they stood at 644787d: the plan (Plan of rid, section
  Derivative rid16), the interface document (Interface of rid), the design
  review (Design review of rid), the integration notes (Integration notes for rid, sections Derivative
  rid16, One library and Choosing between rid and rid16) and the run records
  (Layout runs of rid and rid16).

The hand-off views are not committed. ``make handoff DESIGN=rid16`` writes
them into ``build/rid16/handoff/`` from the routed layout, and
``build/rid16/handoff/SHA256SUMS`` lists them. Each is built and checked by
these steps:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Built by
     - Checked by
   * - ``rid16.gds``, the layout, GDS library name ``rid16``
     - the layout flow's GDS merge (``make final DESIGN=rid16``), then
       ``scripts/gds_libname.py`` at the hand-off
     - sign-off drc and lvs (on the flow's GDS, which differs only in the
       library name), the one-library check
   * - ``rid16.lef``, the abstract with both rails' bump assignment
     - ``flow/handoff/abstract.tcl``
     - the view check (``make handoff-check DESIGN=rid16``), the one-library
       check
   * - ``rid16.v`` and ``rid16.pg.v``, the netlist without and with supplies
     - ``flow/handoff/abstract.tcl``
     - the view check (``rid16.v``), the power-intent check
       (``make handoff-power DESIGN=rid16``, on the routed database), the
       one-library check
   * - ``rid16_SS.lib``, ``rid16_TT.lib``, ``rid16_FF.lib``, the timing views
       of ``func``
     - ``flow/handoff/timing_model.tcl``, one corner a run
     - the view check (ports and corner order), the one-library check (its
       timing run of each corner)
   * - ``rid16_func.sdc``, ``rid16_rim_off.sdc``, ``rid16_shift.sdc``
     - ``flow/handoff/constraints.tcl``
     - the one-library check (names); the committed constraints that they
       flatten are judged by sign-off sdc, constrained and exceptions
   * - ``rid16.spef``, the parasitics
     - the layout flow's extraction
     - sign-off parasitics (on the flow's SPEF, which the view copies), the
       one-library check
   * - ``rid16.upf``, the power intent
     - a copy of ``upf/rid.upf``
     - the power-intent check, the one-library check
   * - ``rid16_ir_VDD_AO.png``, ``rid16_ir_VDD_RIM.png``,
       ``rid16_ir_VSS.png``, the static IR map of each rail
     - ``scripts/ir_map.py`` from the sign-off run's IR analysis
     - drawn only from a sign-off run on the same routed DEF

How to rebuild it
~~~~~~~~~~~~~~~~~

On a machine with the tools that the README lists::

  git clone <repository> rid && cd rid && git checkout rid16-v1.0
  mkdir -p /var/cache/rid-build && ln -sfn /var/cache/rid-build build
  make signoff DESIGN=rid16

The first command builds ``rid``'s views too, in ``build/rid/``, and
``build/rid16/library/`` then holds the one-library check's logs and the
joint layout ``library.gds``. ``make ci`` is the test command.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of run 20 equal those of run 19, which renewed ``rid16``'s rows of
``runs/signoff.csv``, and the record check compared them. The integration
notes at 644787d (Integration notes for rid, Derivative rid16) give the
per-clock slack in each mode, which Figures against release 1.0 repeats.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run 20
   * - clk_core setup at SS, hold at FF
     - +28.6 ps, +7.8 ps (+15.4 ps at TT), in every mode
   * - hclk setup at SS, hold at FF
     - +487.2 ps, +12.5 ps
   * - clk_core insertion delay and skew
     - 285.9 ps and 40.3 ps at SS, 192.1 ps and 28.1 ps at FF
   * - die
     - 226.044 x 161.46 um, 36,497.1 um2, within the goal of 36,400 to
       36,550 um2
   * - cells
     - 60,493 synthesized, 69,291 placed, utilization 54.17%, SLVT 6.1%
   * - power at the peak of the sustained run
     - 61.58 mW: VDD_AO 3.93 mW, VDD_RIM 57.65 mW (``make rail-power
       DESIGN=rid16``; estimate, see below)
   * - static drop at that power
     - VDD_AO 0.41%, VDD_RIM 1.36%, VSS 1.20%, against 2.4%
   * - throughput
     - 257 cycles a pass, 32,896 cycles (38.7 us) a window, against 264
   * - coverage and mutants
     - 100% of lines and branches; 28 of 30 mutants and 20 of 20 in the
       control logic
   * - faults of the own checks
     - 9 of 9 caught, three of them in the one-library check
   * - one library
     - 211 GDS structures of one name in both layouts, all equal; each
       clock's slack and endpoint count at SS, TT and FF the same with both
       blocks loaded as with each alone

The hand-off views of run 20 equal those of run 19 byte for byte, except that
the GDS files differ in the time stamps of the library and its structures.
The routed layouts of both designs equal those of runs 17 and 18.
``make ci`` passed in a fresh clone of 644787d with no home folder: 11
passed, 0 failed, in 354 s.

Open, and what rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAMs are the PDK's abstract macros, with typical-only timing views and
  no layout. Every figure through them is an estimate: the timing of their
  paths, their power (the specification's 1.0 and 0.7 mW each on top of
  their Liberty power) and the drops on VDD_RIM and VSS. They must be
  replaced by real memories of the same outline and pins before tape-out,
  and the sign-off run again.
* DRC runs on a draw of 79 of the die's 391 windows, LVS traces metal and vias
  to the cells' pins without devices, and 520 of the 40,813 compare points of
  the netlist proof rest on 20,000 random cycles.
* Two mutants of the draw survive, as in ``rid`` at 644787d: the clamp of the
  window start pulse stuck open and the switched clock gate's test enable
  stuck at 0. No port shows them once a reset has acted (Integration notes
  for rid, Sign-off status).
* The one-library check shows that the two blocks' views load and time
  together as they do alone. Chip-level timing, power and layout rules with
  both blocks placed are the chip's sign-off.
* The activity for power comes from a simulation without cell delays, so
  glitch power is left out.

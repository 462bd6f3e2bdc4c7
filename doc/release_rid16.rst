Release notes of rid16
======================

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
----------------------

* the RTL of ``rid``, frozen at 1d5a565 and changed once since for design
  review row L3 (6573db3), and ``rtl/rid16.sv``, its top with 16 columns,
  which ``scripts/derive_top.py`` writes and CI checks; the testbench,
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
* the documents: the plan (Plan of rid, section Derivative rid16), the
  interface document (Interface of rid), the design review (Design review of
  rid), the integration notes (Integration notes for rid, sections Derivative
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
-----------------

On a machine with the tools that the README lists::

  git clone <repository> rid && cd rid && git checkout rid16-v1.0
  mkdir -p /var/cache/rid-build && ln -sfn /var/cache/rid-build build
  make signoff DESIGN=rid16

The first command builds ``rid``'s views too, in ``build/rid/``, and
``build/rid16/library/`` then holds the one-library check's logs and the
joint layout ``library.gds``. ``make ci`` is the test command.

Figures of the release run
--------------------------

The figures of run 20 equal those of run 19, which renewed ``rid16``'s rows of
``runs/signoff.csv``, and the record check compared them. The integration
notes (Integration notes for rid, Derivative rid16) give the per-clock slack
in each mode.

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
---------------------------------

* The SRAMs are the PDK's abstract macros, with typical-only timing views and
  no layout. Every figure through them is an estimate: the timing of their
  paths, their power (the specification's 1.0 and 0.7 mW each on top of
  their Liberty power) and the drops on VDD_RIM and VSS. They must be
  replaced by real memories of the same outline and pins before tape-out,
  and the sign-off run again.
* DRC runs on a draw of 79 of the die's 391 windows, LVS traces metal and vias
  to the cells' pins without devices, and 520 of the 40,813 compare points of
  the netlist proof rest on 20,000 random cycles.
* Two mutants of the draw survive, as in ``rid``: the clamp of the window
  start pulse stuck open and the switched clock gate's test enable stuck at
  0. No port shows them once a reset has acted (Integration notes for rid,
  Sign-off status).
* The one-library check shows that the two blocks' views load and time
  together as they do alone. Chip-level timing, power and layout rules with
  both blocks placed are the chip's sign-off.
* The activity for power comes from a simulation without cell delays, so
  glitch power is left out.

Release notes of rid
====================

Release 1.0
-----------

Release 1.0 of ``rid`` is commit 4c2b717, tagged ``v1.0``. A clean
checkout of that commit, with an empty build folder, ran ``make signoff`` in
one go (run 14 in Layout runs of rid). It rebuilt the model and its cases,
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
  (Integration notes for rid) and the run records (Layout runs of rid).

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

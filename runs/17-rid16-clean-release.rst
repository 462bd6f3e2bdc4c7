Run 17: rid16 from a clean checkout under the release bars
==========================================================

A fresh clone of commit f17a147, with an empty build folder, ran ``make signoff DESIGN=rid16`` in one go,
in about 30 minutes with 8 threads for the layout. It rebuilt the model and its cases, the bench check,
synthesis and its equivalence proof, the layout to GDS and the hand-off views, then ran the whole sign-off
under the release bars (``--release``), the project's own checks and the IR maps. ``signoff/pending`` was
empty, and the release fault of the power-sequencing run was planted as well. Since run 16 the testbench
has the run ``test=rounding``, which catches survivor 28 of the draw; the layout's inputs did not change.

::

  PASS  ir           3 of 3 items passed, 1073 s
  PASS  faults       6 of 6 items passed, 281 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS rid16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  clock: SS insertion delay 285.9 ps, skew 40.3 ps over flops and SRAMs
  clock: FF insertion delay 192.1 ps, skew 28.1 ps over flops and SRAMs
  vt: SLVT share 6.1%, limit 25%
  views: abstract, netlist and 3 timing views agree
  power: the layout agrees with the domains, rails and isolation of the power intent
  handoff: 15 views in /work/clean16/build/rid16/handoff

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (record)
     - Run 17 (release, clean)
   * - Worst setup, SS
     - +28.6 ps
     - +28.6 ps
   * - Worst hold, FF
     - +7.8 ps
     - +7.8 ps
   * - Static drop VDD_AO, VDD_RIM, VSS
     - 0.41%, 1.36%, 1.20%
     - 0.41%, 1.36%, 1.20%
   * - Placed cells
     - 69,291
     - 69,291
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20

Every figure of the record is equal to run 16's. The hand-off views equal those of run 16 byte for byte,
but for the time stamps in the GDS. The two survivors, the clamp of the window start pulse stuck open and
the switched clock gate's test enable stuck at 0, are those of ``rid``, and the integration notes of
``rid`` explain why no port shows them.

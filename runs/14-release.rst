Run 14: release 1.0 from a clean checkout
=========================================

A fresh clone of commit 4c2b717, with an empty build folder, ran ``make signoff`` in one go. It rebuilt
the model and its cases, the bench check, synthesis and its equivalence proof, the layout to GDS and the
hand-off views, then ran the whole sign-off under the release bars (``--release``), the project's own
checks and the IR maps, in about 22 minutes with 8 threads for the layout. ``signoff/pending`` was empty,
and the release fault of the power-sequencing run was planted as well:

::

  PASS  faults       6 of 6 items passed, 458 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rid: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  clock: SS insertion delay 276.7 ps, skew 43.2 ps over flops and SRAMs
  clock: FF insertion delay 186.6 ps, skew 32.8 ps over flops and SRAMs
  vt: SLVT share 6.4%, limit 25%
  views: abstract, netlist and 3 timing views agree
  power: the layout agrees with the domains, rails and isolation of the power intent
  handoff: 15 views in build/handoff

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (record)
     - Run 14 (release, clean)
   * - Worst setup, SS
     - +35.4 ps
     - +35.4 ps
   * - Worst hold, FF
     - +8.9 ps
     - +8.9 ps
   * - Worst static drop (VDD_AO)
     - 2.24%
     - 2.24%
   * - Placed cells
     - 49,600
     - 49,600
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The hand-off views equal those of run 13 byte for byte, but for the time stamps in the GDS, and
``make ir-pictures`` on the release build wrote the same pictures as are committed in ``runs/``. The
commit is tagged ``v1.0``.

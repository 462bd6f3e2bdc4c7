Run 24: rid 1.1, whole sign-off with record
===========================================

``make signoff DESIGN=rid SIGNOFF_FLAGS=--record`` ran on the sources of commit 71eca13, with grid B of
run 23, the spare groups and the denser switched mesh. It rebuilt the layout, wrote ``rid``'s views and
``rid16``'s for the one-library check, ran sign-off with ``--record``, which renewed ``rid``'s 18 rows of
``runs/signoff.csv``, and then the own checks and the hand-off, in 31 min 31 s::

  PASS  slack        54 of 54 items passed, 154 s
  PASS  mutants      2 of 2 items passed, 697 s
  PASS  ir           3 of 3 items passed, 918 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       10 of 10 items passed, 50 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SCAN PASS
  POWER SEQ PASS
  clock: SS insertion delay 271.0 ps, skew 35.6 ps over flops and SRAMs
  clock: FF insertion delay 187.7 ps, skew 32.5 ps over flops and SRAMs
  vt: SLVT share 7.0%, limit 25%
    PASS  utilization      16507 of 30330 um2, 54.43% (target 54% +-0.5%)
  SPARES PASS
  SURVIVORS PASS
  views: abstract, netlist and 3 timing views agree
  power: spares by domain and rail: PD_AO on VDD_AO 110 cells and 10 ties, PD_RIM on VDD_RIM 352 cells and 32 ties
  power: the layout agrees with the domains, rails and isolation of the power intent
  LIBRARY PASS: the views of rid, rid16 stand in one library
  handoff: 15 views in /work/main/build/rid/handoff

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (release 1.0)
     - Run 24
   * - Worst setup, SS
     - +35.4 ps
     - +42.6 ps
   * - Worst hold, FF (TT)
     - +8.9 ps (+16.7 ps)
     - +7.8 ps (+15.6 ps)
   * - hclk setup at SS, hold at FF
     - +501.5 ps, +13.0 ps
     - +491.8 ps, +14.3 ps
   * - Static drop VDD_AO, VDD_RIM, VSS
     - 2.24%, 1.78%, 1.39%
     - 0.76%, 1.20%, 1.14%
   * - Power at the peak interval
     - 51.62 mW
     - 51.59 mW
   * - Placed cells, spares, utilization
     - 49,600, none, 53.94%
     - 51,238, 504, 54.43%

The routed DEF has the digest ``f6c30758...``, the same as the layout of grid B in run 23, which was built
in another work tree at 7 threads, and the routed database's digest (``451b70fc...``) also agrees. In the
same run ``rid16``'s layout was rebuilt from these sources for its views, and its routed DEF
(``d9827b86...``) is that of a rebuild of its release commit, so ``rid16`` keeps its release 1.0 layout. The
spare table in the integration notes (Spare cells) is generated from this run's DEF. The layout picture and
the IR maps in this folder are this run's.

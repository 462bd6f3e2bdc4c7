Run 27: rid_eco1, the change of release 1.2, whole sign-off with record
=======================================================================

The layout stage of the change (``make eco-layout``) ran on release 1.1's routed database, rebuilt with the
digests of its release on the sources of commit afde2b0. It joined 25 pins of seven always-on spares and routed
16 nets on M2 to M4 in 2 minutes, with no router violation. ``signoff run signoff/rid_eco1.toml --record`` then
ran on the changed layout and the resynthesized patched RTL, and wrote ``rid_eco1``'s 18 rows of
``runs/signoff.csv``::

  PASS  slack        54 of 54 items passed, 156 s
  PASS  frozen       16 of 16 items passed, 172 s
  PASS  equiv        6 of 6 items passed, 176 s
  PASS  bench        16 of 16 items passed, 187 s
  PASS  rtl          7 of 7 items passed, 474 s
  PASS  drc          3 of 3 items passed, 608 s
  PASS  mutants      2 of 2 items passed, 648 s
  PASS  ir           3 of 3 items passed, 725 s
  PASS  goals        8 of 8 items passed, 0 s
  ERROR faults       2 of 3 items passed, 4 s
          error change_list_row_dropped: the command prints 'change list: the stage joined other pins' without the fault too
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL rid_eco1 (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

The one failure was a fault of the project's own change-list comparison: make echoed the recipe line that
holds the failure text, so the text showed without the fault. The comparison's lines are silent now, and two
faults of the own checks on the changed layout were added. ``signoff run signoff/rid_eco1.toml --only
faults`` then passed 5 of 5 (commit 2a6122e).

The frozen check held the ports, pins, pin order, outline, placement, base layers and clock tree, the LOST flop
excepted, and M6 to M9 with V5 to V8, against release 1.1's routed DEF. Its figures were 0 cells added,
removed, moved or resized and 16 nets routed again. The equivalence check proved all 10,017 registers' next
states and 101 outputs of the changed netlist equal to the resynthesized patched RTL, so it paired the spare
flop with the RTL's LOST register by function. The RTL check left 527 of 31,006 compare points on random
cycles, in the QF lanes' partial products as in release 1.1.

The own checks on the same layout (``make eco-checks``) passed every step::

  SCAN PASS
  power_seq: ID 52494402
  power_seq: 3155.2 ns, DROPPED 2, LOST set on the head report
  power_seq: 3175.0 ns, 13 reports taken, 1 with LOST, which the transfer cleared
  power_seq: 26916 checks, 1046 register reads, 14 reports, 1 with LOST, 0 unknown
  clock: SS insertion delay 271.2 ps, skew 35.9 ps over flops and SRAMs
  clock: FF insertion delay 187.9 ps, skew 32.6 ps over flops and SRAMs
  vt: SLVT share 7.0%, limit 25%
    PASS  utilization      16507 of 30330 um2, 54.43% (target 54% +-0.5%)
    PASS  used         7 spares joined as the change list says, their other inputs tied and outputs open

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24 (release 1.1)
     - Run 27
   * - Worst setup, SS
     - +42.6 ps
     - +42.6 ps
   * - Worst hold, FF
     - +7.8 ps
     - +7.8 ps
   * - clk_core insertion and skew, SS
     - 271.0 and 35.6 ps
     - 271.2 and 35.9 ps
   * - clk_core insertion and skew, FF
     - 187.7 and 32.5 ps
     - 187.9 and 32.6 ps
   * - Synthesized cells
     - 44,266
     - 44,050 (the patched RTL, resynthesized for the equivalence check)
   * - Placed cells, spares used
     - 51,238, none
     - 51,238, 7
   * - Power and drops
     - 51.59 mW, 0.76 / 1.20 / 1.14%
     - 51.59 mW, 0.76 / 1.20 / 1.14%

The clock figures moved by 0.3 ps at most, because the leaf that took the LOST flop gained a sink and was routed
again on M2 to M4, where it had run partly on M5. The new paths, from sign-off's timing of this run in
``func`` (``rim_off`` gives the same figures):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, SS
     - Setup, FF
     - Hold, SS
     - Hold, FF
   * - into the LOST flop (worst from ``rpt_ready``, the transfer condition)
     - +366.2 ps
     - +519.1 ps
     - +100.6 ps
     - +44.4 ps
   * - ``rpt_data[47]``, 470 ps output budget (worst from the FIFO's bit 47 through the NAND2; hold from the
       LOST flop)
     - +447.6 ps (1.1: +498.9)
     - +551.8 ps (1.1: +576.5)
     - +132.1 ps
     - +71.2 ps
   * - ``ahb_hrdata[1]``, 1,000 ps input budget of ``ahb_haddr``
     - +468.6 ps (1.1: +646.5)
     - +977.9 ps
     - +153.2 ps
     - +68.2 ps
   * - ``ahb_hrdata[0]``, the same
     - +478.1 ps (1.1: +621.8)
     - +977.5 ps
     - +182.1 ps
     - +81.4 ps

The drop condition's own paths into the flop have more slack than the transfer's. Sign-off's DRC drew 63 of
315 windows. ``make eco-drc-windows`` found 126.4 of the 319.2 um of the changed nets' wire in windows 1, 2, 3,
10 and 26: the ID gates' nets and part of the clock leaf, the FIFO's bit 47 net and the reset-or-transfer
net. The wiring around ``spare_ao_1_6`` and the drop net (``u_ao/_09632_``) lay in no drawn window, so the
deck did not read it. The router's own check and sign-off's routing check found no violation there. Three
runs of the drc check alone on the same layout (``signoff run signoff/rid_eco1.toml --only drc --seed N`` for
N = 1, 2 and 3) passed, each on 63 other windows, and the four draws together held 175.2 um, every wire of the
ID side among them. None drew the window of ``spare_ao_1_6`` (x 198 to 208 um, y 29 to 40 um).

The picture shows the south-east of the die with the cells alone: the 16 changed nets in yellow and the two
spare groups in green, ``spare_ao_1_6`` in the east strip and ``spare_ao_0_3`` in the south strip.

.. image:: eco1_change.png

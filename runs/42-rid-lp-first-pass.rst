Run 42: rid_lp from the power table of release 1.2 through synthesis, the outline and the gated clock tree
==========================================================================================================

Where the power goes
--------------------

``make power-table POWER_LEVEL=rid_eco1`` read sign-off's output of release 1.2 in the release run of ``rid_950mhz``
1.0 (run 39) and gave 51.593 mW at the peak interval (82.32 ns, 70 cycles), the sum of its classes equal to
sign-off's figure:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - SRAM abstracts
     - 8
     - 18.309
     - 0.114
     - 1.031
     - 19.455
   * - SRAM estimates
     - 8
     -
     -
     -
     - 6.800
   * - flops
     - 10,057
     - 12.031
     - 1.234
     - 0.026
     - 13.291
   * - clock gates
     - 1
     - 0.001
     - 0.001
     - 0.000
     - 0.002
   * - clock buffers and inverters
     - 281
     - 1.798
     - 3.084
     - 0.012
     - 4.894
   * - other logic
     - 129,233
     - 2.838
     - 4.265
     - 0.050
     - 7.153

It reproduced the plan's figures but two. The 281 clock buffers draw 4.894 mW, not 4.57 mW, and the 2.29 mW of
each SRAM abstract is its internal power alone; with switching and leakage each draws 2.42 to 2.52 mW. 4,399
of the 10,057 flops (44%) never change their output in the interval and draw 4.321 mW, among them every bank
that the plan names and also 139 of the correlator's 1,664 accumulator flops, the staged W words and the status
snapshots. One steady-state window of 65,536 cycles (77,070 ns) takes 3,726.9 nJ, a mean of 48.36 mW, of which
524.1 nJ are the SRAM estimates. The window comes from a four-state simulation of the same final netlist with
the sustained run's stimulus, written as SAIF and read by OpenROAD with sign-off's libraries, parasitics and
constraints. The same method gave the peak interval within 0.15% of sign-off (44.726 against 44.793 mW without
the estimates). The script failed, as it should, on a copy of ``instances.tsv`` cut within a line (``unparsed
line``) and on one cut at a line's end (``the classes add up to 5.894 mW, sign-off's total is 51.593 mW``).

Synthesis and the RTL proof
---------------------------

The sources are release 1.2's patched copy with ``lp/sram_clock_gate.patch``: each SRAM wrapper gates its
macro's clock with an ``ICGx5_ASAP7_75t_SL`` enabled by the macro's chip enable, test enable ``scan_en``.
Synthesis with clock gating of shared load enables (4 to 32 bits, ``ICGx2_ASAP7_75t_SL``) gave:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, release 1.2
     - Cells, ``rid_lp``
     - Flops
     - Gates
   * - ``u_ao``
     - 10,079
     - 8,070
     - 2,752
     - 64
   * - ``u_iso``
     - 84
     - 82
     - 0
     - 0
   * - ``u_rim.u_ingest``
     - 1,263
     - 1,260
     - 447
     - 1 and 4 SRAM gates
   * - ``u_rim.u_seqgen``
     - 553
     - 552
     - 176
     - 0
   * - ``u_rim.u_corr``
     - 18,630
     - 14,347
     - 3,718
     - 142
   * - ``u_rim.u_qf``
     - 11,144
     - 10,269
     - 2,147
     - 22
   * - ``u_rim.u_det``
     - 2,282
     - 2,038
     - 772
     - 7 and 4 SRAM gates
   * - total
     - 44,050
     - 36,636
     - 10,016
     - 236 and 8 SRAM gates

Synthesis gated 5,663 of the 10,016 registers (56.5%) and left 14 bits in sets too small. The cell area fell
from 6,521.8 to 5,925.1 um2, since a gate replaces the load-enable multiplexers of its registers. The
equivalence check proved the netlist equal to ``rid_lp``'s RTL (``make DESIGN=rid_lp equiv``, exit 0).
``make lp-proof`` proved ``rid_lp``'s RTL equal to release 1.2's patched RTL at 532 registers paired by name
(10,032 bits), 8 output ports (109 bits) and 32 macro input pins (848 bits), the clock pins aside, and each SRAM
gate's enable equal to its macro's chip enable and its test enable to ``scan_en``. It failed on the planted
enable of the threshold bank::

  LP PROOF FAIL: registers, outputs and macro pins: register u_rim.u_det.thresh_bank[0] differs in its next state

The survivor testbench counted 4,531 macro clock edges, each with the chip enable high, and 18,713 edges gated
away; with a gate held open it failed (``sram clock: u_rim.u_ingest.u_ram0 clocked with ce x``).

The gated clock tree
--------------------

Each pass below ran the layout flow through routing at 6 threads and the project's clock report on the routed
layout, unless the table says otherwise. The estimates at the tree are OpenROAD's placement parasitics, which
gave ``rid``'s own tree 214.0 ps and 59.7 ps against 271.2 ps and 35.9 ps routed.

.. list-table::
   :header-rows: 1

   * - Pass
     - Tree below the taps
     - Insertion and skew at SS
     - At FF
     - Utilization
     - Peak power
   * - A1
     - tree builder on the taps and on every gated net
     - 298.5 and 131.4 ps (estimate)
     -
     -
     -
   * - A2
     - tree builder on the taps, one buffer below each gate
     - 268.0 and 119.5 ps (estimate)
     -
     -
     -
   * - A3
     - branch buffers of up to 12 gates, one buffer below each gate
     - 229.3 and 54.9 ps (estimate); 383.6 and 130.6 ps routed
     - 251.1 and 84.8 ps
     -
     -
   * - A4
     - A3 with each gate at the centre of its registers and up to 16 registers a leaf buffer
     - 334.6 and 78.8 ps
     - 220.4 and 52.8 ps
     -
     -
   * - A5
     - A4 with a gate copy for each group of up to 16 registers within 30 um, one leaf buffer each
     - 312.2 and 52.5 ps
     - 205.6 and 36.7 ps
     - 56.09%
     -
   * - B
     - A5 on the outline of 10.6%
     - 319.1 and 57.3 ps
     - 212.3 and 41.0 ps
     - 54.09%
     - 34.82 mW
   * - C
     - the gates drive their registers directly, sized for them; outline of 8.2%
     - 337.3 and 91.6 ps
     - 234.7 and 72.9 ps
     - 54.78%
     - 32.68 mW
   * - D
     - C with groups of up to 24 registers within 40 um
     - 367.1 and 122.6 ps
     - 258.2 and 98.1 ps
     - 54.58%
     -
   * - E
     - C with stems of up to six branches above the branches
     - 331.2 and 79.5 ps
     - 217.1 and 51.1 ps
     - 54.47%
     - 32.59 mW
   * - F
     - E with ``BUFx12f`` for branches of more than six gates
     - 314.4 and 68.8 ps
     - 209.0 and 46.3 ps
     - 54.56%
     -
   * - G
     - F on the outline of 10.6%
     - 305.4 and 62.2 ps
     - 207.2 and 47.7 ps
     - 53.70%
     - run 43

What each pass showed:

* A1: the tree builder gave gated nets of the same size one to four buffer levels, so registers arrived 180 to
  298 ps at SS. A2 took the gated nets from it. A3 replaced its trees below the taps, which had left 66 ps
  between the earliest and latest gate.
* A3 routed: synthesis places a gate beside its enable logic, which left 82 ps of wire between
  ``u_rim/u_corr/clockgate$_10`` and its buffer, whose 33 registers of ``vec_data`` lay spread over the
  correlator (106 ps of slew at the flops). A4 moved each gate to its registers, and A5 gave each compact group
  its own copy of the gate.
* A5 and B: the leaf buffers drew 4.29 mW and the tree 7.95 mW in all, against 4.89 mW for release 1.2's tree,
  which took the peak interval over the goal. C removed them and saved 2.15 mW, but the branches then drove up
  to 24 larger gate inputs each (122 ps of slew) from taps with up to 13 loads, and skew broke its limit. D's
  larger groups made it worse. E added a stem level, and F a stronger buffer for the larger branches.
* The first outline, from rid's 2% tree share, left A5 at 56.09% utilization; B's 10.6% and then C's 8.2%
  followed the measured tree, and G returned to 10.6%, which gives ``rid``'s outline.

Other findings of the first passes:

* The spare check reads the spare groups of a design from ``flow/config.mk``, where ``rid_lp`` had none; it
  failed with ``flow/config.mk sets no RID_SPARES.rid_lp`` until the setting moved there.
* Repair named a hold buffer between a switched driver and its clamp ``u_iso/...``; it joined the switched
  group, as the domain rule says, and the floorplan check failed on its name. The check now lets the group
  decide for such a cell, and a clamp moved into the switched region in a copy of the DEF still failed it
  (``u_iso/u_clamp_smp_ready/u_cell of the always-on logic lies in the switched region``).
* Sign-off's gate-level flattening refused a cell and a net of one name (``u_ao/clk_open_enable``); the open
  gates' enable inverters now carry their own names.
* Sign-off's electrical check found the slew of ``test_mode``'s branch into the detector's SRAM enables at
  0.328 ns and then 0.334 ns at SS, over 0.32 ns: the constraints hold ``test_mode`` at 0, which hides the net
  from repair after the tree. A margin of 10% in the flow's repair did not reach it; one more repair of slew
  on the global routes with ``test_mode`` free did (pass C on).

Pass G
------

Pass G, commit 709e069, routed with 0 violations and setup met at the flow's final report (worst slack
+31.7 ps). Every own check passed: scan shift through 8 chains, the power-sequencing run, the clock report
(305.4 and 62.2 ps at SS, 207.2 and 47.7 ps at FF over 9,380 flops and 8 SRAM clock pins), the SLVT share, the
routed floorplan (53.70%), the spare check, the survivor testbench and the RTL proof. The routed layout is
``runs/rid_lp_layout.png``. Sign-off of this layout is run 43.

Release notes of rid_lp
=======================

Candidate
---------

``rid_lp`` is the low-power derivative of ``rid``: release 1.2's function (LOST in ``rpt_data[47]``, ID
0x5249_4402), bit for bit at the ports, at 850 MHz, with its SRAM clocks gated by their chip enables and its
registers clock-gated from their existing load enables. It is a candidate, not a release: its first whole
sign-off run (run 43 in Layout runs of rid, rid16 and rid_950mhz) ended SIGNOFF PASS rid_lp with 30 items, and
so did its sign-off after the open gates' enable changed (run 44, 29 items with the record rewritten). The
die-area goal has yet to join its limits. The plan derives its changes, outline and clock tree (Plan of
rid, Low-power derivative rid_lp).

Every target of ``rid`` stands, and the power at the peak interval of the sustained run is to be at most 33 mW.
Each figure below names the run that made it; the figures of release 1.2 are those of its sign-off in run 39,
split by the power table in run 42.

What differs from rid 1.2
-------------------------

Ports, registers, reset rules, the power sequence, the modes, the power intent and the outline are those of
``rid`` 1.2, and every instance of ``rid`` keeps its name. These are the differences:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - ``rid`` 1.2
     - ``rid_lp``
     - Run
   * - power at the peak interval, SRAM estimates included
     - 51.593 mW
     - 32.672 mW (goal at most 33)
     - 44
   * - energy of one window of 65,536 cycles
     - 3,726.9 nJ (48.36 mW mean)
     - 2,262.2 nJ (29.35 mW mean)
     - 42, 44
   * - SRAM abstracts at the peak interval
     - 19.455 mW
     - 3.782 mW
     - 44
   * - flops, gates and clock buffers at the peak interval
     - 13.291, 0.002 and 4.894 mW
     - 9.559, 3.270 and 2.594 mW
     - 44
   * - clock gates
     - 1 (the switched domain's)
     - 1, 8 at the SRAMs, 236 of synthesis, 187 open, 626 copies
     - 42
   * - cells, synthesized and placed
     - 44,050 and 51,238
     - 36,636 and 45,724
     - 42, 44
   * - setup at SS and hold at FF, ``func``
     - +42.6 ps and +7.8 ps
     - +42.7 ps and +7.3 ps
     - 29, 44
   * - ``clk_core`` insertion delay and skew at SS
     - 271.2 ps and 35.9 ps
     - 304.9 ps and 59.4 ps
     - 29, 44
   * - the same at FF
     - 187.9 ps and 32.6 ps
     - 207.5 ps and 45.7 ps
     - 29, 44
   * - SLVT share
     - 7.0%
     - 11.0%
     - 29, 44
   * - static IR drop, VDD_AO, VDD_RIM and VSS
     - 0.76%, 1.20% and 1.14% at 51.6 mW
     - 0.52%, 0.92% and 0.69% at 32.7 mW
     - 29, 44
   * - utilization
     - 54.43%
     - 53.78%
     - 29, 44

The SRAM abstracts charge a disabled macro's clock edge at the full access energy. A real memory draws less
while disabled, so the macros' saving of 15.67 mW at the peak interval is larger in this model than it would be
with real memories. Apart from it, the registers and the clock tree save 2.75 mW (the flops 3.72 mW,
against 0.97 mW more in gates and clock buffers), and the other logic 0.50 mW.

The gates add one stage below each tap, and the registers' clock arrives later than in ``rid`` 1.2: 304.9 ps at
SS for the latest sink. A chip that balances its own clock against the block's uses the timing views of
``rid_lp``, not those of ``rid``.

How it is built
---------------

The sources are release 1.2's patched copy with ``lp/sram_clock_gate.patch`` applied (``make DESIGN=rid_lp
lp-sources``): each SRAM wrapper instantiates ``rid_sram_clock_gate`` (an ``ICGx5_ASAP7_75t_SL``) with the
macro's chip enable as enable and ``scan_en`` as test enable. Synthesis gates shared load enables of 4 to 32
bits. The RTL adds no load enable; ``make lp-proof`` proves ``rid_lp``'s RTL equal to release 1.2's at every
register, output and macro pin, the clock pins aside. The clock hook puts every other register behind a gate
that stays open, splits gates by place, and builds the tree below the taps by structure
(``flow/gated_tree.tcl``). The outline is ``rid``'s.

``make DESIGN=rid_lp signoff`` rebuilds and signs off the level; ``make signoff`` takes the released levels
alone. ``make power-table POWER_LEVEL=rid_lp`` gives the power by class and unit, the idle flops and the energy
of a window from the last sign-off output.

Open items
----------

* The die-area goal is not yet in the limits. The outline is 208.656 x 149.04 um, 31,098.1 um2.
* The one-library check of ``rid_lp``'s views beside those of the released levels did not run.
* 800 configuration flops (``u_cfg.bank0``, ``bank1``, ``active_seed``) and the registers without an enable
  are still clocked every cycle in the peak interval, 2.13 mW of idle flops in all.
* The estimates of ``rid`` apply: abstract SRAMs, DRC on a draw of windows, LVS without devices, and 529 of
  31,014 compare points of the netlist proof on random cycles.
* The mutant draw has four survivors, one more than ``rid_eco1``'s (an SRAM gate's test enable stuck at 1);
  the survivor testbench catches all four.

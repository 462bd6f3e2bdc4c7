Release notes of rid_lp
=======================

Candidate
---------

``rid_lp`` is the low-power derivative of ``rid``: release 1.3's function (LOST in ``rpt_data[47]``, ID
0x5249_4402, and a COMMIT that a core reset overtakes requested again), bit for bit at the ports, at 850 MHz,
with its SRAM clocks gated by their chip enables and its registers clock-gated from their existing load
enables. It is a candidate, not a release. Its sign-off on release 1.3's function (run 48 in Layout runs of
rid, rid16 and rid_950mhz, ``make DESIGN=rid_lp signoff SIGNOFF_FLAGS=--record``) ended ``SIGNOFF PASS rid_lp:
29 passed`` with the record rewritten and 13 of 13 faults caught, and the own checks, the RTL proof against
release 1.3 and the hand-off views passed on the same layout. The die-area goal has yet to join its limits.
The plan derives its changes, outline and clock tree (Plan of rid, Low-power derivative rid_lp).

Every target of ``rid`` stands, and the power at the peak interval of the sustained run is to be at most 33 mW.
Each figure below names the run that made it. The figures of ``rid`` are those of release 1.2, from its
sign-off in runs 29 and 39, split by the power table in run 42. The power table of ``rid_lp`` (``make
power-table POWER_LEVEL=rid_lp``) was read from run 48's sign-off output.

What differs from rid 1.2
-------------------------

Ports, registers, reset rules, the power sequence, the modes, the power intent and the outline are those of
``rid`` 1.3, and every instance of ``rid`` keeps its name. Release 1.2 differs from 1.3 at the ports only in
the COMMIT that a core reset overtakes (Interface of rid, Releases). These are the differences:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - ``rid`` 1.2
     - ``rid_lp``
     - Run
   * - power at the peak interval, SRAM estimates included
     - 51.593 mW
     - 32.846 mW (goal at most 33)
     - 39, 48
   * - energy of one window of 65,536 cycles
     - 3,726.9 nJ (48.36 mW mean)
     - 2,272.1 nJ (29.48 mW mean)
     - 42, 48
   * - SRAM abstracts at the peak interval
     - 19.455 mW
     - 3.784 mW
     - 42, 48
   * - flops, gates and clock buffers at the peak interval
     - 13.291, 0.002 and 4.894 mW
     - 9.610, 3.231 and 2.715 mW
     - 42, 48
   * - clock gates
     - 1 (the switched domain's)
     - 1, 8 at the SRAMs, 236 of synthesis, 187 open, 623 copies
     - 48
   * - cells, synthesized and placed
     - 44,050 and 51,238
     - 36,632 and 46,167
     - 42, 48
   * - setup at SS and hold at FF, ``func``
     - +42.6 ps and +7.8 ps
     - +23.0 ps and +6.7 ps
     - 29, 48
   * - ``clk_core`` insertion delay and skew at SS
     - 271.2 ps and 35.9 ps
     - 317.1 ps and 73.4 ps
     - 29, 48
   * - the same at FF
     - 187.9 ps and 32.6 ps
     - 211.4 ps and 50.0 ps
     - 29, 48
   * - SLVT share
     - 7.0%
     - 10.6%
     - 29, 48
   * - static IR drop, VDD_AO, VDD_RIM and VSS
     - 0.76%, 1.20% and 1.14% at 51.6 mW
     - 0.44%, 0.94% and 0.69% at 32.8 mW
     - 29, 48
   * - utilization
     - 54.43%
     - 53.74%
     - 29, 48

The SRAM abstracts charge a disabled macro's clock edge at the full access energy. A real memory draws less
while disabled, so the macros' saving of 15.67 mW at the peak interval is larger in this model than it would be
with real memories. Apart from it, the registers and the clock tree save 2.63 mW (the flops 3.68 mW,
against 1.05 mW more in gates and clock buffers), and the other logic 0.45 mW.

The gates add one stage below each tap, and the registers' clock arrives later than in ``rid`` 1.2: 317.1 ps at
SS for the latest sink. A chip that balances its own clock against the block's uses the timing views of
``rid_lp``, not those of ``rid``.

How it is built
---------------

The sources are release 1.3's patched copy with ``lp/sram_clock_gate.patch`` applied (``make DESIGN=rid_lp
lp-sources``): each SRAM wrapper instantiates ``rid_sram_clock_gate`` (an ``ICGx5_ASAP7_75t_SL``) with the
macro's chip enable as enable and ``scan_en`` as test enable. Synthesis gates shared load enables of 4 to 32
bits. The RTL adds no load enable; ``make lp-proof`` proves ``rid_lp``'s RTL equal to release 1.3's at every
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
  are still clocked every cycle in the peak interval, 2.13 mW of idle flops in all (run 48).
* The estimates of ``rid`` apply: abstract SRAMs, DRC on a draw of windows, LVS without devices, and 524 of
  31,014 compare points of the netlist proof on random cycles (run 48).
* The mutant draw has four survivors, one more than ``rid_eco1``'s (an SRAM gate's test enable stuck at 1);
  the survivor testbench catches all four.

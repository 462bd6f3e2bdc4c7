Integration notes for rid
=========================

``rid`` watches the uplink of one sector for remote interference. The baseband
holds three instances, one for each sector. Each instance takes the samples of
its own sector's four receive ports on its sample port, gets its own
configuration over AHB-Lite, and sends its reports on its own report port. The
covariance W of each instance is the inverse noise-plus-interference
covariance of its sector, which that sector's DSP computes and writes into the
instance's W registers. The instances share nothing, so each one is
integrated, powered and reset on its own.

Each instance is a flat ASAP7 layout of 208.656 x 149.04 um with two supplies
at 0.7 V. VDD_AO feeds the registers, the configuration, the report port and
the power sequencer, and VDD_RIM feeds the compute and its eight SRAMs. The
board switches VDD_RIM at the block's request, and the block isolates itself
with its own clamps. The ports, registers and behaviour are specified in the
interface document (Interface of rid), and the function, floorplan and clock
tree in the plan (Plan of rid). Each section below names the run that its
figures come from.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - Supply
     - Voltage
     - Feeds
     - Switching
   * - VDD_AO
     - 0.7 V
     - ``u_ao`` and ``u_iso``, the L-shaped always-on region along the south
       and east edges
     - must be on whenever the block is in use
   * - VDD_RIM
     - 0.7 V
     - ``u_rim`` and all eight SRAMs, the switched rectangle
     - switched on the board, by the handshake below
   * - VSS
     - 0 V
     - both regions
     - common

Both rails run at the same voltage, so no level shifters are needed, and the
block contains no power switch. Each region has its own grid up to M9, and the
two VDD grids never touch. The two VSS grids are joined on M9, so VSS is one
net.

The power bumps lie on a 50 um grid over the block, with VSS at alternate
sites. Each site over a region feeds that region's rail. The block's supply
pins stand on M9 at these sites, and the LEF abstract gives each pin's net and
place. The table lists every site, with its centre in the block's coordinates
(origin at the south-west corner of the die). Rows of sites are lettered from
the south and numbered from the west, and each pad is 16 um wide. The last
column stands over the always-on east strip, as far east as keeps the pad on
the die, and VSS takes alternate sites counted from that column. Row A lies
over the south strip of the always-on region, sites A4 and C4 feed the east
strip, and the other sites of rows B and C lie over the switched region.
``make bump-table`` prints this table from the floorplan.

.. list-table:: Bump sites of rid
   :header-rows: 1

   * - Site
     - Net
     - Centre (um)
     - Region
   * - A1
     - VSS
     - (50.656, 9.180)
     - always-on (VDD_AO)
   * - A2
     - VDD_AO
     - (100.656, 9.180)
     - always-on (VDD_AO)
   * - A3
     - VSS
     - (150.656, 9.180)
     - always-on (VDD_AO)
   * - A4
     - VDD_AO
     - (200.656, 9.180)
     - always-on (VDD_AO)
   * - B1
     - VDD_RIM
     - (50.656, 59.180)
     - switched (VDD_RIM)
   * - B2
     - VSS
     - (100.656, 59.180)
     - switched (VDD_RIM)
   * - B3
     - VDD_RIM
     - (150.656, 59.180)
     - switched (VDD_RIM)
   * - B4
     - VSS
     - (200.656, 59.180)
     - always-on (VDD_AO)
   * - C1
     - VSS
     - (50.656, 109.180)
     - switched (VDD_RIM)
   * - C2
     - VDD_RIM
     - (100.656, 109.180)
     - switched (VDD_RIM)
   * - C3
     - VSS
     - (150.656, 109.180)
     - switched (VDD_RIM)
   * - C4
     - VDD_AO
     - (200.656, 109.180)
     - always-on (VDD_AO)

Release 1.1 moved the grid 21.3 um east to put that column over the east
strip. Release 1.0 centred the grid on the die, which left the east strip
without a site and gave VDD_AO 2.24% of drop there. A package or board
designed for release 1.0 must follow the new table; the release notes set the
two against each other (Release notes of rid, Bump sites against release
1.0).

The grid stage's log shows the warnings PSM-0038 and PSM-0039 up to their
limit of 1,000 each, in ``rid`` and in ``rid16``. They list VSS pieces that
are not yet joined, because the stage checks VSS right after it draws the two
regions' grids and before it joins their VSS straps on M9. At that point the
whole VSS grid of the switched region stands apart from the always-on one. In
``rid`` that part holds 13,561 shapes and the VSS pins of 4,457 instances
(3,580 endcaps, 869 taps and the eight SRAMs), and in ``rid16`` 16,910 shapes
and 4,710 pins. The rails in the SRAM channels that the log shows first (x
93.0 to 100.0 um in ``rid16``) are only the first entries of that list. The
same stage then draws the M9 joints (36 in ``rid``, 40 in ``rid16``), and its
last check reports PSM-0040 for VDD_AO, VDD_RIM and VSS, as do the checks
after detailed placement, in the final report and in sign-off's grid check of
the routed layout. In the final databases every M1 rail piece has its via to
M2 and every M2 piece a via stack to M5, the channel pieces included, and the
channel rails carry 1.2 to 7.0 mA of VSS current each at the final report's
power estimate at SS. With the joints taken out, the grid analysis finds VSS
in two parts, each fed only by its own bumps, so the joints are the step that
makes VSS one net. These figures come from the grid stage run again from the
tap-cell database, a count of the vias on each rail piece, and the grid
analysis of both final databases with the final report's settings. The
warnings are therefore harmless where the stage's last check reports PSM-0040
for VSS, and any such warning after that line is a fault.

The static IR drop is signed off at 2.4% of each rail at the power of the peak
workload, which is the specification's 3% at 1.25 times that power. It is
measured from the block's own bumps, so the drop in the package and in the
chip's distribution above the bumps is not included, and you must budget it
separately.

Power-up and power-down
-----------------------

The block asks for VDD_RIM with ``pwr_req``, and the board answers with
``pwr_ack`` once the rail is good. The two form a four-phase handshake, whose
rules the interface document gives (Power handshake). The sequence below
counts ``clk_core`` cycles of 1.176 ns.

#. With both resets released, write the configuration and COMMIT it. STATUS
   shows CFG_VALID when the core side has taken the copy.
#. Set CTRL.ENABLE. The sequencer raises ``pwr_req`` at the third
   ``clk_core`` edge after the ``hclk`` edge at which CTRL.ENABLE changes, or
   at the fourth when that change meets the synchronizer's setup window,
   unless the holdoff of 1,024 cycles after the last fall of ``pwr_req`` or
   the last core reset is still running.
#. The board switches VDD_RIM on and raises ``pwr_ack`` when the rail is
   within its range. The block imposes no time limit on this.
#. Two to three cycles after ``pwr_ack`` rises, the sequencer runs the
   switched clock with the switched reset asserted for 16 cycles and opens the
   clamps after 8 of them.
#. The switched domain then zeroes all 256 words of each CUSUM SRAM, which
   takes 256 cycles, and raises ``smp_ready``. From then on it takes
   samples.

To power the domain down, clear CTRL.ENABLE. At the edge counted as for the
rise of ``pwr_req`` above, the clamps close, the switched reset is asserted and
``pwr_req`` falls, and the switched clock stops 4 cycles after that. The board
must then lower ``pwr_ack`` and only after that switch the rail off. Reports already
queued stay in the report FIFO. ``pwr_req`` stays low for at least 1,024
cycles (1.2 us) and until the block has seen ``pwr_ack`` low, and the board
must notice a low ``pwr_req`` of that length.

The board may also drop the rail without a request, for instance when the
operator disables interference detection. It must then lower ``pwr_ack``
first, while the rail is still good. A low ``pwr_ack`` closes the clamps
through one gate, without a synchronizer, so ``pwr_ack`` must be glitch-free.
The block then powers down as above and sets STATUS.PWR_ERROR.

The board's controller must keep to these rules:

* Raise ``pwr_ack`` only while ``pwr_req`` is high and the rail is good.
* Keep the rail good and ``pwr_ack`` high until ``pwr_req`` falls, unless the
  rail is dropped as above.
* Lower ``pwr_ack`` before the rail leaves its range.
* Hold ``pwr_ack`` at each level for at least two ``clk_core`` cycles.
* Notice every low ``pwr_req`` of 1,024 ``clk_core`` cycles.

Resets
------

Both resets are active low, and either can be asserted alone while the other
domain keeps running.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles, with ``clk_core`` running
     - Asserted and released at any time. The block synchronizes both edges.
       The clamps close and the switched domain is held in reset from the
       third ``clk_core`` edge at which the reset is low, and ``pwr_req`` and
       ``rpt_valid`` fall at the fourth. The report FIFO is emptied, and the
       committed configuration, CFG_VALID, the counters and PWR_ERROR are
       cleared. The AHB-Lite slave keeps working, shows STATUS.CORE_RESET and
       clears CTRL.ENABLE.
   * - ``hresetn``
     - 4 ``hclk`` cycles, with ``hclk`` running
     - Released synchronously to ``hclk``, as an AHB-Lite system does. Every
       hclk register takes its reset value, so CTRL, the staging registers and
       the snapshot copies are cleared. The core side sees ENABLE fall, so a
       running domain powers down, and CFG_VALID is cleared. Queued reports and
       the counters stay.

After either reset you must COMMIT again before the switched domain powers
up, and after ``hresetn`` you must first write the staging registers again.
The interface document gives the cycle from which each port is quiet and what
happens to a COMMIT or CLEAR that a reset interrupts (Resets), and what the
snapshot fields read around a core reset (Registers).

Clocks
------

``clk_core`` (850 MHz) enters on the south edge near the south-west corner,
where the baseband's clock root is expected. ``hclk`` (400 MHz) is the fabric
clock and is asynchronous to ``clk_core``. It enters on the south edge and
feeds the always-on domain only. All crossings between the two clocks lie
inside the block, so you need no constraint between them at chip level.

Balance the block's ``clk_core`` latency with the baseband's other blocks. The
insertion delay runs from the ``clk_core`` pin of the block to the clock pins
of its registers and SRAMs. It is measured by the project's clock report
(``make clock-report``) on the routed layout with extracted parasitics, with
the OCV derates taken off and with a ``BUFx4`` driving the pin, as the
constraints assume. The table gives release 1.3 in run 47.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Corner
     - Reference
     - Insertion delay, mean of the latest sinks
     - Skew over every sink
   * - SS (0.63 V, 100 C)
     - ``clk_core`` pin
     - 273.9 ps
     - 33.4 ps
   * - FF (0.77 V, 0 C)
     - ``clk_core`` pin
     - 186.2 ps
     - 27.8 ps

The specification allows at most 350 ps of insertion delay at SS and 80 ps of
skew. The latest sinks are a sample SRAM and the first correlator column at
SS and the report FIFO's registers in the east strip at FF, and the earliest
lie in the correlator bank. The SRAMs have a typical view only, so the
figures at their clock pins are estimates.

The Liberty views carry the same latency in their arcs, so a chip-level timing
run that reads them needs no extra clock latency for the block.

Port timing
-----------

Every port budget is the delay outside the block, counted from the mean
arrival of the clock at the block's port registers, as the interface document
gives it (Ports). The constraints count it from the clock pin of one register
whose arrival is nearest that mean at all three corners (``-reference_pin``),
so chip timing must use the block's clock latency, not an ideal clock.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Port timing
   * - ``func``
     - Both rails on, both clocks at speed. Samples and strobe 500 ps input,
       ``smp_ready`` and ``pwr_req`` 500 ps output, reports 470 ps output and
       ``rpt_ready`` 470 ps input, AHB-Lite 1,000 ps each way, all with a
       minimum of 0 ps. ``test_mode`` and ``scan_en`` are 0.
   * - ``rim_off``
     - VDD_RIM off with the clamps closed, both clocks at speed. The budgets of
       ``func`` apply to the always-on ports. Every output of the switched
       domain is a constant 0 at the clamps, so ``smp_ready`` is 0 and no
       report comes from the switched domain.
   * - ``shift``
     - Scan shift at 100 MHz on both clocks, with ``test_mode`` and
       ``scan_en`` at 1. The scan ports take a quarter of their chain's clock
       period each way, and the other ports keep their functional budgets.

Every port is driven by a ``BUFx4`` and sees 4 fF outside in the sign-off
constraints. ``pwr_ack`` and ``rst_core_n`` are asynchronous inputs, and
``pwr_ack`` reaches ``smp_ready`` and the switched scan outputs through the
clamps without a register.

Test mode and scan
------------------

``test_mode`` is static and must be 0 in functional use. When it is 1, the
clamps are open, the switched clock gate is on, the SRAMs are disabled and
``pwr_req`` is held high, so VDD_RIM must be on throughout a scan test. Both
resets must follow a scan test, because the chains shift the registers of
both clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Chains
     - Flops
     - Output path
   * - 0 to 5
     - switched domain, ``clk_core``, 1,210 or 1,211 flops each
     - through a clamp in ``u_iso``
   * - 6
     - always-on domain, ``clk_core``, 2,107 flops
     - direct
   * - 7
     - always-on domain, ``hclk``, 644 flops
     - direct

``scan_in[k]`` feeds chain k and ``scan_out[k]`` ends it, and ``scan_en``
selects shift. No chain mixes power domains or clocks, and no chain ends on a
synchronizer's first stage. The ASAP7 scan flop has only an inverted output,
so a bit is inverted at every flop it passes. The final netlist gives the
order of each chain, and the layout flow writes it to
``scan_chains.txt`` among its reports.

In releases 1.2 and 1.3 the flop that holds LOST (``spare_ao_1_6_sdfhx1``)
is a functional ``clk_core`` flop of the always-on region on no chain,
because it was a spare with ``SE`` and ``SI`` tied low and a metal-only
change cannot stitch it. Scan therefore does not test the flop, its
next-state gates (``spare_ao_1_6_nor2x1`` and ``spare_ao_1_6_ao21x1``), the
branches of the drop and transfer nets into them, or the LOST input of the
NAND2 that drives ``rpt_data[47]`` through the spare buffer
``spare_ao_1_6_bufx2``. Only functional tests reach that logic,
and a stuck-at fault there goes unseen in a scan test. The gates that move
ID's bit feed the ``ahb_hrdata`` flops of chain 7 and are captured by scan.
Scan shift can set LOST, which the core reset after a scan test clears along
with the report FIFO.

Hand-off views
--------------

``make handoff`` writes the hand-off views into ``build/rid/handoff/`` from the
routed database, once a whole sign-off run has been made on the same layout
(``make signoff`` runs both). A view is written again only when the content of
its inputs changes, and ``SHA256SUMS`` gives the checksum of each file of a
complete set.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``rid.gds``
     - the full layout, with the kit's cells merged and the SRAM cells empty
   * - ``rid.lef``
     - outline, signal pins on M4 and M5, every layer from M1 to M9 blocked
       over the die, and the supply pins VDD_AO, VDD_RIM and VSS on M9 at
       their bump sites
   * - ``rid.v``
     - the final netlist, without supply connections
   * - ``rid.pg.v``
     - the final netlist with the supply connections of every cell, which
       give the rail of each cell
   * - ``rid.spef``
     - parasitics extracted from the final layout, for all three corners
   * - ``rid_SS.lib``, ``rid_TT.lib``, ``rid_FF.lib``
     - timing views of the ``func`` mode at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C)
   * - ``rid_func.sdc``, ``rid_rim_off.sdc``, ``rid_shift.sdc``
     - the constraints of each mode, in ps and fF
   * - ``rid.upf``
     - the power intent: supplies, domains, power states and isolation
   * - ``rid_ir_VDD_AO.png``, ``rid_ir_VDD_RIM.png``, ``rid_ir_VSS.png``
     - the static drop of each rail at the power of the peak workload, as
       sign-off analysed it

Each timing view is written in a session of its own, with its corner alone,
because with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses at the top. The arcs include the clock
insertion delay and the block's own on-chip variation (5% on cells and nets),
so you must not derate the cell again. Port drivers are left out of the views,
because the model would count a driver into every arc from its port and your
top adds its own. Only ``func`` has timing views. To time ``rim_off`` or
``shift`` at chip level, read the block flat from the netlist, the SPEF and
that mode's SDC. The kit has one set of extraction rules, so one SPEF serves
every corner.

The SDC files are the committed constraints as read on the routed layout,
written out flat in ps and fF. Their reference pins fit this netlist only. The
reason for each exception and each case analysis is given in the committed
constraints (``constraints/``).

``rid.upf`` is plain UPF 2.0 that any reader takes whole. It has three
supply ports and nets (VDD_AO, VDD_RIM, VSS) and two power domains: PD_AO,
the top scope on VDD_AO, and PD_RIM, the instance ``u_rim`` on VDD_RIM, both
with VSS as ground. Its power state table has two states, ``both_on`` and
``rim_off`` (VDD_AO and VSS always on, VDD_RIM on at 0.7 V or off). The
isolation strategy ``iso_rim`` covers every output of PD_RIM, clamps it to 0
while the clamp control (the output of ``u_iso/u_ctrl/u_cell``) is low and
sits in the parent domain. It is mapped to the block's own 77 ``AND2x2``
clamps in ``u_iso``, so no tool inserts a second clamp.

The UPF names the RTL hierarchy. The layout is flat, so in the netlists
``u_rim/`` is only a prefix of the instance names, and ``rid.pg.v`` gives the
rail of every cell. The layout tool's reader takes domains and isolation but
no supply commands, so ``make handoff`` derives that part from ``rid.upf``
into ``build/rid/upf/rid_layout.upf``, and the power-intent check
(``make handoff-power``) reads both on the routed database. It holds every
cell of PD_RIM inside the switched region, every cell on its domain's rails,
and a clamp of the strategy's cell on every output of PD_RIM. The layout
scripts build the switched region from the floorplan script and read no UPF.
The IR map script takes each rail's voltage from ``rid.upf``, and sign-off
reads no UPF.

``make handoff-check`` fails unless the views agree in these points:

* Every bump site has an M9 shape of its own net in the abstract, and no
  supply shape lies outside a bump site of its net.
* The abstract's signal pins, the netlist's ports and the pins of each timing
  view are the same 307 ports.
* Every clocked output is slower at SS than at TT, and slower at TT than at FF.

The IR maps are drawn only from a sign-off run whose report gives the
checksum of the current routed DEF, and the step fails for any other run.

The SRAMs are the PDK's abstract macros (``fakeram_256x128`` and
``fakeram_256x64``). They have no layout, so their cells stand empty in the
GDS. Before tape-out you must replace them by real memories of the same
outline, pins and pin layers, and run the block's sign-off again.

Spare cells
-----------

From release 1.1, ``rid`` holds 42 groups of spare cells, 32 in the switched
region and 10 in the always-on L, for a logic change in the metal layers
alone. The plan derives their grid and mix (Plan of rid, Spare cells).
Release 1.3 uses eight of them, all in the always-on L: the flop, NOR2,
AO21, NAND2 and ``BUFx2`` of ``spare_ao_1_6`` for LOST, and the AO21, OA21
and first inverter of ``spare_ao_0_3`` for ID. The other 496 stay tied and
open for a later change, and the spare check of ``make eco-checks`` holds
them so. The rest of this section is written by ``make eco-spare-table``
from the change's routed layout of the run that it names, and its table
marks the used cells.

.. include:: spare_groups_eco1.inc

Sign-off status
---------------

The block passes sign-off. Release 1.3 is signed off as the level
``rid_eco1``, on the layout that its change stage makes from ``rid``'s routed
database, and that database, the change's start, is signed off as ``rid``.
The release run (run 47 in Layout runs of rid, rid16 and rid_950mhz) signed
off both levels from a clean checkout under the release bars, and ``rid``'s
figures there equal those of its record run (run 45). The project's list of
open items is empty. The checks of antennas,
rebuilt views and hierarchy levels do not apply to this block, and the kit
has no antenna rules. The frozen check applies to ``rid_eco1`` alone.

Every mode passes setup and hold at every corner, on the extracted parasitics
with 5% OCV. The table gives the worst slack of each clock in each mode at SS
and FF for release 1.3 in run 47, and of the paths between the clocks and
from the asynchronous inputs, which are bounded by a maximum delay of one
``clk_core`` period and have no hold check. ``scripts/clock_slack.py`` prints
it from the sign-off run's timing reports. The TT corner also passes, at
+15.8 ps of hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - clk_core setup
     - clk_core hold
     - hclk setup
     - hclk hold
     - Between clocks, max delay
   * - func
     - SS
     - +45.5 ps
     - +26.0 ps
     - +468.3 ps
     - +35.2 ps
     - +338.1 ps
   * - func
     - FF
     - +355.6 ps
     - +6.0 ps
     - +969.5 ps
     - +12.4 ps
     - +496.1 ps
   * - rim_off
     - SS
     - +45.5 ps
     - +26.0 ps
     - +468.3 ps
     - +35.2 ps
     - +835.3 ps
   * - rim_off
     - FF
     - +355.6 ps
     - +6.0 ps
     - +969.5 ps
     - +12.4 ps
     - +1008.1 ps
   * - shift
     - SS
     - +7011.8 ps
     - +26.0 ps
     - +7263.0 ps
     - +35.2 ps
     - +835.3 ps
   * - shift
     - FF
     - +7246.6 ps
     - +6.0 ps
     - +7346.0 ps
     - +12.4 ps
     - +1008.1 ps

Against release 1.2 (run 27), setup of ``clk_core`` at SS rose from +42.6 ps
to +45.5 ps and hold at FF fell from +7.8 ps to +6.0 ps, both with ``rid``'s
new database. The worst path between the clocks in ``func`` now runs from
``pwr_ack`` to ``smp_ready`` (+338.1 ps against +407.0 ps at SS), and hclk's
worst setup ends at ``ahb_hrdata[7]`` rather than at an ID bit. The release
notes give the change's own paths (Release notes of rid, Release 1.3).

The worst setup path runs in the first lane of the quadratic-form engine, from
an operand register into a partial product, and the worst hold at FF runs from
``scan_in[5]`` into the first flop of its chain in the detector. Clock trees,
port skew, slew and capacitance pass in every mode.

The static IR drop of each rail, at 51.73 mW, the power of the peak interval
of the sustained run, is 0.69% on VDD_AO, 1.18% on VDD_RIM and 1.14% on VSS in
run 47, against the specification's 2.4% at that power. The eight SRAMs draw
26.3 mW of it, from their abstract views and the specification's estimates, so
the drops on VDD_RIM and VSS are estimates. The activity comes from a
simulation without cell delays, which leaves glitch power out. The IR map of
each rail is a hand-off view, and ``runs/`` holds small copies.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Sign-off figure of run 47
     - Result
   * - die
     - 208.656 x 149.04 um (31,098 um2, within the outline goal of 31,000 to
       31,100 um2)
   * - utilization
     - 54.26% (cells, taps and SRAMs over the core)
   * - standard cells
     - 44,536 synthesized, 50,749 placed, of which 504 are spares and 8 of
       those serve the change; the patched RTL synthesizes to 44,302 cells
       for the equivalence check
   * - router violations
     - 0
   * - DRC
     - 0 markers outside the rules that stock blocks also break, on the 63 of
       315 windows that the deck ran on
   * - window of the sustained run
     - 65,536 cycles at 8 columns, 256 cycles a pass
   * - testbench coverage
     - 100% of lines and branches (699 and 306 of the patched RTL)
   * - mutants caught
     - 90% (27 of 30), and 100% (20 of 20) in the control logic
   * - faults of the project's own checks
     - all caught: 10 of ``rid`` in every run and 1 more at a release, and 8
       of ``rid_eco1``
   * - the change (``rid_eco1``)
     - 0 cells added, removed, moved or resized, 17 nets routed again, M6
       to M9 and V5 to V8 as in ``rid``'s database, every register proved
       equal to the resynthesized patched RTL

Three mutants of the draw survive in sign-off's own count, because none of
them changes a port in any run, and sign-off could not prove them equivalent.
Sign-off simulates the netlist of the RTL without assertions and judges only
what the testbench sees at the ports, and the testbench may not reach inside
the design. No run was found that shows them at a port. A copy of the survivor
testbench that also powers the domain up again after test mode and takes
reports from a window was run with and without each mutant (mutant 14 also
with the random switched outputs), and every port had the same value in each
of its 11,267 ``clk_core`` cycles. The testbench is therefore unchanged, and
the mutant figures in the table above stay as they are. ``make survivors``
catches all three on the RTL, by the properties named in Interface of rid,
Properties inside the block.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Mutant
     - Why no port shows it
     - What catches it
   * - 14, the clamp of the window start pulse stuck open
     - It passes a start only while the domain goes into reset or is off, and
       the window copy that it loads is loaded again before it is read. This
       holds even with random switched outputs while VDD_RIM is off.
     - The survivor testbench drives every switched output with a new random
       value each cycle while ``pwr_ack`` is low, and a closed clamp must
       pass 0 (fault ``window_start_clamp_open``).
   * - 18, the switched clock gate's test enable stuck at 0
     - It matters only with the functional enable low, when every register of
       the domain holds its reset value, and the RTL has no scan chain.
     - The survivor testbench counts the switched clock's edges in test mode
       with the sequencer in OFF (fault ``rim_clock_gate_test_enable_low``).
       On the final netlist the scan shift run also shows it.
   * - 27, the last column's move bit stuck at 0
     - It changes the chain only after the last vector of a drain has left,
       and the next pass captures over it.
     - The survivor testbench checks after every drain that the result chain
       holds 0 (fault ``last_column_move_stuck``).

The faults check of sign-off plants each mutant into a copy of the project
(``tests/faults/plant_survivor.py``) and sees ``make survivors`` fail with
its message. The survivor testbench runs in under a second for either design.

The project's own checks pass on the same netlist and layout of release 1.3
(``make eco-checks``), and on ``rid``'s database (``make checks``), in run
47.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - scan shift
     - all 8 chains shift intact, and ``pwr_req`` is never low; the LOST
       flop is on no chain
   * - power sequencing
     - 26,916 checks, 0 unknown; ID reads 0x5249_4402, and LOST is set on
       the head report after 2 drops and cleared by its transfer
   * - clock report
     - 273.9 ps insertion and 33.4 ps skew at SS, 186.2 ps and 27.8 ps at FF
       (``rid``'s database: 273.9 and 33.4 ps, 184.5 and 26.1 ps)
   * - SLVT share (``make vt-share``)
     - 6.2% of cells
   * - floorplan check of the routed layout (``make routed-floorplan``)
     - every item passes, utilization 54.26% within half a point of 54%
   * - spare check
     - 42 groups of all 12 cells on their own rails, every logic cell within
       19.1 um of a group of its region; the 8 used spares joined as the
       change list says, and the other 496 on their ties with open outputs
   * - survivor testbench (``make survivors``)
     - passes, 0 errors
   * - hand-off views
     - 12 views written (the IR maps are written for ``rid``'s level), they
       agree, the layout agrees with the power intent (spares counted, the
       used ones as used), and the views stand in one library with those of
       ``rid16``

Derivative rid16
----------------

``rid16`` is the same block with 16 columns: a window of 512 samples takes
32,896 ``clk_core`` cycles (38.7 us at 850 MHz), against 65,536 in ``rid``.
Its ports, registers, reset rules, power sequence, clocks, constraints and
power intent are those of ``rid``, and everything above holds for it, except
what this section gives. The CONFIG register reads 16 in its column field, so
software can tell the two apart. The layout cell and every view are named
``rid16`` (``rid16.gds``, ``rid16.lef``, ``rid16.v``, ``rid16.pg.v``,
``rid16.spef``, ``rid16_SS.lib``, ``rid16_TT.lib``, ``rid16_FF.lib``,
``rid16_func.sdc``, ``rid16_rim_off.sdc``, ``rid16_shift.sdc``, ``rid16.upf``
and an IR map per rail), so both blocks can stand in one library, as the
section One library below shows. ``make handoff DESIGN=rid16`` writes them
into ``build/rid16/handoff/``. The instance names inside are those of
``rid``, so the UPF's ``u_rim`` and the constraints' pin names apply
unchanged. The GDS library name of ``rid16.gds`` is ``rid16``; that of
``rid.gds`` is ``LIB``, as the layout flow writes it.

The die is 226.044 x 161.46 um (36,497 um2). The regions have the shape of
``rid``'s: the south strip is 16.2 um high, the east strip 10.044 um wide, and
the switched rectangle runs from (1.08, 18.36) to (213.84, 160.38) um. The pins
stand on the same edges: ``clk_core`` and ``rst_core_n`` in the first 8 um of
the south edge, the rest of the south pins from 10 to 212.9 um, the samples on
the north edge from 74.3 to 163.2 um, ``smp_ready`` over the east strip, and
the report port on the east edge from 17.3 to 47.3 um. The LEF gives the exact
places.

The bump grid of ``rid16`` is not centred: its last column stands over the
east strip, so that the strip has a VDD_AO site of its own (C5). Fifteen sites
stand in three rows of five. ``make bump-table DESIGN=rid16`` prints this
table from the floorplan.

.. list-table:: Bump sites of rid16
   :header-rows: 1

   * - Site
     - Net
     - Centre (um)
     - Region
   * - A1
     - VDD_AO
     - (18.044, 9.180)
     - always-on (VDD_AO)
   * - A2
     - VSS
     - (68.044, 9.180)
     - always-on (VDD_AO)
   * - A3
     - VDD_AO
     - (118.044, 9.180)
     - always-on (VDD_AO)
   * - A4
     - VSS
     - (168.044, 9.180)
     - always-on (VDD_AO)
   * - A5
     - VDD_AO
     - (218.044, 9.180)
     - always-on (VDD_AO)
   * - B1
     - VSS
     - (18.044, 59.180)
     - switched (VDD_RIM)
   * - B2
     - VDD_RIM
     - (68.044, 59.180)
     - switched (VDD_RIM)
   * - B3
     - VSS
     - (118.044, 59.180)
     - switched (VDD_RIM)
   * - B4
     - VDD_RIM
     - (168.044, 59.180)
     - switched (VDD_RIM)
   * - B5
     - VSS
     - (218.044, 59.180)
     - always-on (VDD_AO)
   * - C1
     - VDD_RIM
     - (18.044, 109.180)
     - switched (VDD_RIM)
   * - C2
     - VSS
     - (68.044, 109.180)
     - switched (VDD_RIM)
   * - C3
     - VDD_RIM
     - (118.044, 109.180)
     - switched (VDD_RIM)
   * - C4
     - VSS
     - (168.044, 109.180)
     - switched (VDD_RIM)
   * - C5
     - VDD_AO
     - (218.044, 109.180)
     - always-on (VDD_AO)

The ``clk_core`` insertion delay of ``rid16``, measured as for ``rid``, is
284.5 ps with 38.2 ps of skew at SS and 197.7 ps with 33.7 ps at FF (run 46),
within the specification's 350 ps and 80 ps. A baseband that takes both blocks
balances each to its own figure.

Release 1.1 of ``rid16``, built from the sources with the correction of
COMMIT, passes sign-off: its record run ended ``SIGNOFF PASS rid16: 29
passed`` (run 46), and the release run repeated the same layout from a clean
checkout under the release bars, with the one-library check, and ended
``SIGNOFF PASS rid16: 30 passed`` (run 47). The table gives the worst slack of
each clock in each mode at SS and FF in run 46, printed by
``scripts/clock_slack.py --timing build/signoff/rid16/timing``. The TT corner
also passes, at +15.2 ps of hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - clk_core setup
     - clk_core hold
     - hclk setup
     - hclk hold
     - Between clocks, max delay
   * - func
     - SS
     - +29.7 ps
     - +29.0 ps
     - +534.1 ps
     - +39.2 ps
     - +292.9 ps
   * - func
     - FF
     - +371.5 ps
     - +5.5 ps
     - +989.4 ps
     - +14.4 ps
     - +463.9 ps
   * - rim_off
     - SS
     - +29.7 ps
     - +29.0 ps
     - +534.1 ps
     - +39.2 ps
     - +824.8 ps
   * - rim_off
     - FF
     - +373.8 ps
     - +5.5 ps
     - +989.4 ps
     - +14.4 ps
     - +1010.2 ps
   * - shift
     - SS
     - +7072.1 ps
     - +29.0 ps
     - +7271.7 ps
     - +39.2 ps
     - +824.8 ps
   * - shift
     - FF
     - +7255.6 ps
     - +5.5 ps
     - +7349.7 ps
     - +14.4 ps
     - +1010.2 ps

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure of run 46
     - Result
   * - standard cells
     - 61,033 synthesized and 69,412 placed, against the planned 70,000
   * - utilization
     - 54.09%
   * - static drop at 61.65 mW
     - VDD_AO 0.39%, VDD_RIM 1.70%, VSS 1.06% (estimates, as for ``rid``)
   * - window of the sustained run
     - 32,896 cycles, 257 cycles a pass
   * - SLVT share
     - 5.8% of cells
   * - mutants caught
     - 93% (28 of 30), and 100% (20 of 20) in the control logic
   * - own checks
     - scan shift, power sequencing (25,430 checks, 0 unknown), clock report,
       SLVT share, floorplan check, spare check (no spares) and survivor
       testbench pass, and in run 47 also the view agreement, the power
       intent and one library with ``rid``

Open for ``rid16``: everything listed for ``rid`` below applies to it too (its
DRC draw is 79 of 391 windows, and 521 of 40,813 compare points of its netlist
proof rest on random cycles in run 46). The specification's limits now hold
its outline as a goal on the die area, 36,400 to 36,550 um2, which the die of
36,497.1 um2 meets. The two mutants of its draw that survive in sign-off's
count are the clamp and clock-gate mutants of ``rid``. No port shows them, for
the reasons given under Sign-off status, and ``make survivors DESIGN=rid16``
catches both, as the two faults of its sign-off configuration show. A third, a
bit of the port-2 term of correlator column 12, survived run 16 and is caught
by the testbench run ``test=rounding`` since.

One library
-----------

An integrator who takes ``rid`` for one sector and ``rid16`` for another
reads both blocks' views together. ``make handoff-library DESIGN=rid16``,
which ``make handoff DESIGN=rid16`` and ``make signoff DESIGN=rid16`` run,
shows that this works on the views as built. It builds ``rid``'s views by
``rid``'s own make first, and then:

* reads every view of both blocks (``scripts/check_library.py``) and fails
  when a Liberty library or cell, a LEF macro, site, via, layer or rule, a
  Verilog module, a GDS library name or a GDS structure has the same name in
  both blocks but differs, when the GDS database units or a corner's
  conditions (process, voltage, temperature, rail voltages) differ, or when a
  view of one block names the other;
* runs one timing session a corner that reads both abstracts and both
  blocks' timing views of that corner, links a sector netlist with one
  instance of each, and compares each clock's worst setup and hold slack and
  its count of constrained endpoints with a session of each block alone
  (``flow/handoff/library.tcl``): they must be equal, and each instance must
  bind to its own cell in its own library;
* reads both GDS files into one layout under a top cell that places the
  blocks side by side, checks that every structure there equals the one in
  its block's own file, and writes it to ``build/rid16/library/library.gds``.

The two designs' libraries are ``rid_SS``, ``rid_TT`` and ``rid_FF`` and
``rid16_SS``, ``rid16_TT`` and ``rid16_FF``, each with one cell of the
block's name, and the abstracts and netlists define only the macro and
module of that name. In run 47 the two layouts share 209 GDS structures by
name, the kit's cells that both use and the vias that the router made, and
every one of them is equal in both. The only clash found was the GDS library
name:
the layout flow writes ``LIB`` into every GDS file, so ``rid16.gds`` takes the
name ``rid16`` at the hand-off step (``scripts/gds_libname.py``, which
changes that record alone), and ``rid``'s released view keeps ``LIB``. The
sign-off of ``rid16`` plants three faults in this check, a grown box in the
via ``VIA_VIA12`` of ``rid16.gds``, ``rid16``'s TT library renamed
``rid_TT``, and a SPEF whose design is ``rid``, and the check catches each
(runs 46 and 47 in Layout runs of rid, rid16 and rid_950mhz).

The speed grade's hand-off runs the same check with three blocks: ``make
handoff-library DESIGN=rid_950mhz`` reads the views of ``rid_950mhz``, ``rid``
and ``rid16``, times each corner with the three together and each alone, and
writes one layout of the three into ``build/rid_950mhz/library/library.gds``.
In run 47 it compared 639 shared names, searched 36 views for another block's
name and found every one of the GDS structures that two blocks share by name
equal. The grade's libraries are ``rid_950mhz_SS``, ``rid_950mhz_TT`` and
``rid_950mhz_FF``, and its GDS library is ``rid_950mhz``.

Choosing between rid and rid16
------------------------------

Both blocks have the same ports, registers, reset rules, power sequence,
clocks, constraints and power intent. The table sets them against each other
for a sector's integrator. ``rid``'s figures are those of release 1.3 in its
release run (run 47), and ``rid16``'s those of its release 1.1 in its record
run (run 46).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - ``rid``
     - ``rid16``
   * - Columns
     - 8 (CONFIG reads 8)
     - 16 (CONFIG reads 16)
   * - Outline
     - 208.656 x 149.04 um, 31,098 um2
     - 226.044 x 161.46 um, 36,497 um2
   * - Pin edges
     - south: ``clk_core`` and ``rst_core_n`` at 7.9 um, the other south
       pins from 10.1 to 195.2 um (``hclk`` at 75.9 um); north: samples
       from 75.2 to 145.7 um, ``smp_ready`` at 197.6 um over the east
       strip; east: the report port from 41.0 to 47.2 um
     - the same edges and order: ``clk_core`` and ``rst_core_n`` at 7.9 um,
       the other south pins from 10.1 to 212.8 um (``hclk`` at 60.3 um);
       samples from 92.9 to 163.1 um, ``smp_ready`` at 215.0 um; the report
       port from 41.0 to 47.2 um
   * - Bump sites
     - 12 on a 50 um grid whose last column stands over the east strip, first
       column at x = 50.656 um: VDD_AO 3, VDD_RIM 3, VSS 6
     - 15 on a 50 um grid whose last column stands over the east strip, first
       column at x = 18.044 um: VDD_AO 4, VDD_RIM 4, VSS 7
   * - Window of 512 samples
     - 65,536 ``clk_core`` cycles, 77.1 us at 850 MHz
     - 32,896 cycles, 38.7 us
   * - Peak power of the sustained run (estimate: SRAMs from their abstract
       views and the specification's 1.0 and 0.7 mW each)
     - VDD_AO 3.88 mW, VDD_RIM 47.9 mW, 51.73 mW returned on VSS
     - VDD_AO 3.92 mW, VDD_RIM 57.7 mW, 61.65 mW returned on VSS
   * - Static drop at that power
     - VDD_AO 0.69%, VDD_RIM 1.18%, VSS 1.14% (at most 2.4%)
     - VDD_AO 0.39%, VDD_RIM 1.70%, VSS 1.06%
   * - ``clk_core`` insertion delay and skew
     - 273.9 ps and 33.4 ps at SS, 186.2 ps and 27.8 ps at FF
     - 284.5 ps and 38.2 ps at SS, 197.7 ps and 33.7 ps at FF
   * - Port timing
     - the budgets of Port timing above in every mode, met at SS, TT and FF;
       port skew at most 11.0 ps
     - the same budgets, met at SS, TT and FF; port skew at most 17.3 ps
   * - Worst internal slack
     - setup +45.5 ps at SS, hold +6.0 ps at FF
     - setup +29.7 ps at SS, hold +5.5 ps at FF
   * - Cells and SRAMs
     - 50,749 placed cells, of which 504 are spares, 8 SRAMs, SLVT 6.2%
     - 69,412 placed cells, the same 8 SRAMs, SLVT 5.8%
   * - Scan chains
     - 8; the six switched chains hold 1,210 or 1,211 flops, the always-on
       chains 2,107 (``clk_core``) and 644 (``hclk``)
     - 8; the switched chains hold 1,755 or 1,756 flops, the always-on
       chains are the same, so the longest chain, and the shift time, is the
       same
   * - Views
     - ``rid.*``, libraries ``rid_SS``, ``rid_TT``, ``rid_FF``, GDS library
       ``LIB``
     - ``rid16.*``, libraries ``rid16_SS``, ``rid16_TT``, ``rid16_FF``, GDS
       library ``rid16``

What differs in bring-up:

* Software tells the blocks apart by CONFIG's column field and needs nothing
  else of its own: the registers, the power handshake, the resets and the
  report format are the same, except for LOST in ``rid`` from release 1.2
  (see Releases and ID below).
* ``rid16`` takes a window in half the time, so at the same sample rate it
  holds ``smp_ready`` high for longer and reports come twice as often when
  windows follow without a gap.
* ``rid16``'s VDD_RIM draws about 1.2 times ``rid``'s at the peak of
  the sustained run, so the board's switched supply must be sized for it; the
  VDD_AO figures differ little.
* The bump grids follow one rule but differ in size, so the package or the
  chip's distribution must follow each block's own table (Bump sites of rid,
  Bump sites of rid16).
* ``rid`` from release 1.1 holds spare cells for a metal-only change, and
  ``rid16`` holds none.
* Each block's ``clk_core`` latency is its own, so a baseband that takes both
  balances each to its own figure.

Releases and ID
---------------

Release 1.2 of ``rid`` adds LOST to the report, in bit 47 of the head report
after a report has been dropped at a full FIFO, and sets the low byte of ID,
the revision of the logic, to 0x02. Software tells ``rid`` from 1.2 apart by
that byte, and the interface document gives the rules of LOST (Interface of
rid, Reports). The designs before it keep bit 47 at zero. Release 1.3 of
``rid`` and release 1.1 of ``rid16`` keep the ID of the release before them
and request a COMMIT again when a core reset overtakes it (Interface of rid,
Releases). Earlier releases can lose such a COMMIT, so with them software
that sees COMMIT_BUSY fall while CFG_VALID reads 0 must write COMMIT again.

.. list-table::
   :header-rows: 1
   :widths: 28 22 18 32

   * - Design and release
     - ID
     - Revision (ID[7:0])
     - Bit 47 of a report
   * - ``rid`` 1.0
     - 0x5249_4401
     - 0x01
     - zero
   * - ``rid`` 1.1
     - 0x5249_4401
     - 0x01
     - zero
   * - ``rid16`` 1.0
     - 0x5249_4401
     - 0x01
     - zero
   * - ``rid`` 1.2
     - 0x5249_4402
     - 0x02
     - LOST
   * - ``rid`` 1.3
     - 0x5249_4402
     - 0x02
     - LOST
   * - ``rid16`` 1.1
     - 0x5249_4401
     - 0x01
     - zero

``rid16`` shares the register slave with ``rid``, so its ID is that of
``rid`` 1.0 and 1.1. It lacks LOST until a layout of its own takes the
change. A baseband that takes both blocks reads CONFIG for the design and ID
for the release, and treats bit 47 as LOST only where ID reads 0x5249_4402.

Speed grade rid_950mhz
----------------------

``rid_950mhz`` is ``rid`` release 1.3 with ``clk_core`` at 950 MHz, in a
layout of its own. Its ports, registers, reset rules, power sequence, modes
and power intent are those of ``rid``, and this document holds for it except
where this section says otherwise. Its views are named ``rid_950mhz`` and
its GDS library too. The layout follows ``rid``'s flow with two more steps
after global routing. Setup is repaired once more by threshold swaps alone
(``RID_ROUTE_VT_SWAP`` in the grade's flow settings), so every cell keeps its
footprint and place and no cell joins a domain, and hold is repaired after
it. Slew is then repaired with the nets of ``test_mode`` included
(``RID_ROUTE_SLEW_REPAIR``).

Release 1.1 of the grade, with the function of ``rid`` 1.3, is signed off:
its release run, ``make signoff`` from a clean checkout under the release
bars, ended SIGNOFF PASS rid_950mhz, with the own checks and the hand-off
views on the same layout (run 50 in Layout runs of rid, rid16 and
rid_950mhz; Release notes of rid_950mhz, Release 1.1). It replaces releases
1.0 and 1.0.1, which have the function of ``rid`` 1.2 and can lose a COMMIT
that a core reset overtakes. The figures below are run 50's. The outline,
pins and bumps come from the grade's floorplan derivation, which gives the
same outline for both releases (Plan of rid, Speed grade rid_950mhz).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - ``rid`` 1.3
     - ``rid_950mhz``
   * - ``clk_core``
     - 1.176 ns (850 MHz)
     - 1.052 ns (950 MHz)
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - the same
   * - ``pwr_req`` low after a fall, at least
     - 1,024 ``clk_core`` cycles, 1.2 us
     - 1,024 ``clk_core`` cycles, 1.077 us
   * - Window of 512 samples
     - 65,536 cycles, 77.1 us
     - 65,536 cycles, 68.9 us
   * - Outline
     - 208.656 x 149.04 um, 31,098 um2
     - 209.412 x 149.58 um, 31,324 um2, derived from the synthesized
       netlist, which gives the same outline with 43,506 cells (run 32) and
       with 43,432 (run 50)
   * - Pins
     - see Choosing between rid and rid16
     - the same edges and order, at positions that follow the outline:
       samples from 57.6 to 146.6 um of the north edge, the other south pins
       from 10 to 196.3 um, the report port from 17.3 to 47.3 um of the east
       edge
   * - Bump sites
     - 12, first column at x = 50.656 um
     - 12 with the same nets, first column at x = 51.412 um, rows at
       y = 9.18, 59.18 and 109.18 um
   * - Power at the peak interval
     - 51.73 mW (VDD_AO 3.88 mW, VDD_RIM 47.9 mW) in run 47
     - 58.24 mW in run 50 (VDD_AO 4.31 mW, VDD_RIM 53.93 mW)
   * - ID and CONFIG
     - 0x5249_4402, 8 columns
     - the same
   * - LOST flop and scan
     - a spare on no chain, chain 6 of 2,107 flops
     - synthesized on chain 6, which holds 2,108 flops (run 50)
   * - Port budgets
     - as in Port timing
     - the same values in ps
   * - COMMIT_BUSY and CLEAR_BUSY
     - 13 to 21 ``hclk`` cycles
     - 12 to 21 ``hclk`` cycles, by the derivation from both periods in the
       interface document (Interface of rid, Status snapshot and CLEAR)

What changes for you:

* Drive ``clk_core`` at 1.052 ns. ``hclk`` and the shift clocks stay as
  they are.
* Notice a fall of ``pwr_req`` within 1.077 us. The holdoff is the same
  1,024 ``clk_core`` cycles, which are shorter than with ``rid``.
* The port budgets keep their values in ps, so your side of each port gets
  the same time as with ``rid``, while the block keeps 124 ps less inside
  (547 ps behind ``rpt_ready``, for example).
* The block is 0.76 um wider and 0.54 um taller. Pin sides and order, and
  the net of every bump site, follow the same rule as ``rid``'s, so a
  package or a chip distribution for ``rid`` must move its sites with the
  outline. ``make bump-table DESIGN=rid_950mhz`` prints the table from the
  floorplan.
* Size the supplies for about 13% more power than ``rid`` at the peak
  interval.
* Software cannot tell the grade from ``rid`` 1.3 by ID or CONFIG. It
  reads LOST as in ``rid``, and when it times the busy bits it must
  allow for 12 ``hclk`` cycles. Software that polls the bits needs no
  change.

Choosing between rid and rid_950mhz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rid`` 1.3 is signed off as the level ``rid_eco1`` (run 47), and the
grade's release 1.1, on the same function, in run 50. The figures below are
those runs'.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - 
     - ``rid`` 1.3
     - ``rid_950mhz`` 1.1 (run 50)
   * - Clocks
     - ``clk_core`` 1.176 ns, ``hclk`` 2.5 ns
     - ``clk_core`` 1.052 ns, ``hclk`` 2.5 ns
   * - A window of 512 samples
     - 77.1 us
     - 68.9 us, 11% shorter
   * - COMMIT_BUSY and CLEAR_BUSY
     - 13 to 21 ``hclk`` cycles
     - 12 to 21 ``hclk`` cycles
   * - Die area
     - 31,098 um2
     - 31,324 um2, 0.7% more, with the bump grid 0.756 um further east
   * - Power at the peak interval (estimate for the SRAMs)
     - 51.73 mW
     - 58.24 mW, 12.6% more; about 4.0 uJ a window for both
   * - Worst internal slack, setup at SS and hold at FF
     - +45.5 ps and +6.0 ps
     - +25.1 ps and +6.6 ps
   * - LOST flop
     - a spare on no scan chain
     - on scan chain 6

Take the grade where a window must end sooner than 77.1 us after its last
sample, or where the baseband's ``clk_core`` runs at 950 MHz anyway; take
``rid`` where power and supply sizing weigh more, since the energy of a
window is about the same and the grade draws it in less time. The grade
leaves less slack for the chip's own variation of the clock: 25.1 ps of
setup against 45.5 ps.

Software needs no change between the two. The registers, reports, the
power handshake and ID read the same, so software cannot tell them apart by
reading the block; the board or the chip's own ID must say which is fitted,
where it matters. Software that waits a fixed time for COMMIT_BUSY or
CLEAR_BUSY instead of polling them must allow 21 ``hclk`` cycles in both, and
must not take fewer than 12 as an error with the grade.

What sign-off leaves uncovered
------------------------------

* The SRAMs are abstract macros with typical-only views and no layout. Every
  figure through them is an estimate: the timing of their paths (taken from
  the typical view with a 10% derate), their power (the specification's 1.0
  and 0.7 mW each on top of their Liberty power) and the drops on VDD_RIM and
  VSS. DRC and LVS take them as their LEF pins. The real memories must keep
  the outline, pins and pin layers, and the whole sign-off must be run again
  with their views.
* The DRC deck runs on 63 of the die's 315 windows in each run, and another
  seed draws other windows. The markers that stock blocks also show (14 rules
  in run 47) are not judged.
* The kit has no LVS deck, so LVS traces the metal and vias of the GDS to the
  cells' pins and extracts no devices.
* The proof of the final netlist against the RTL rests on random simulation
  for 525 of its 31,006 compare points in release 1.3 (526 of 31,003 for
  ``rid``'s database), in run 47, which lie in the QF lanes' partial
  products. It holds ``scan_en`` at 0 and leaves the scan outputs out, which
  the scan shift run covers.
* Release 1.3 uses eight spares of the always-on L. The spare check holds
  the places, rails and ties of the other 496, and no change has tried a
  spare of the switched region yet.
* Sign-off's DRC draws a sample of windows. In run 47 the draw on the layout
  of release 1.3 held 125.0 of the 318.8 um of the changed nets' wire, but
  no wire of the LOST gates' nets, of ``rpt_data[47]``, of the drop net
  ``u_ao/_09690_``, of ``eco1_read_not_id`` or of the spare ties, so only
  the router's checks and sign-off's routing check read those nets (``make
  eco-drc-windows`` names the windows of a run). The drc check alone with
  seed 27 drew the window of the LOST gates on this layout and passed, so
  244.3 um of the changed wire has been drawn in all (run 47).
* The LOST logic is on no scan chain (see Test mode and scan), and DROPPED's
  saturation is reached in no simulation.
* Sign-off does not judge the UPF, which supply a cell is on, or behaviour
  with a domain off. The floorplan check and the power-sequencing run cover
  these. The direct path from ``pwr_ack`` to the clamps is listed in the
  crossing check with its reason and is not verified there.
* The activity for power comes from a simulation without cell delays, so
  glitch power is left out.

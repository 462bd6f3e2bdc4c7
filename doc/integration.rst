Integration notes for rid
=========================

``rid`` is a hard block for one sector of the baseband, so the chip holds
three instances of it. Each is a flat ASAP7 layout with two supplies at 0.7 V:
VDD_AO for the registers, configuration, report port and power sequencer, and
VDD_RIM for the compute and its eight SRAMs. VDD_RIM is switched on the board
at the block's request, and the block isolates itself with its own clamps. The
ports, registers and behaviour are specified in the interface document
(Interface of rid), and the function and floorplan in the plan (Plan of rid).

Hand-off views
--------------

You build the hand-off views with ``make handoff`` once a whole sign-off run
(``make signoff``) has been made on the same routed layout. Every view is
written into ``build/handoff/`` from the routed database, and a view is
written again only when the content of its inputs changes. ``make
handoff-views`` builds all views but the IR maps, which come from the sign-off
run, and ``make handoff-check`` repeats the agreement check on its own.
``SHA256SUMS`` gives the checksum of each file of a complete set.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``rid.gds``
     - the full layout, with the kit's cells merged
   * - ``rid.lef``
     - outline, signal pins on M4 and M5, every layer from M1 to M9 blocked
       over the die, and the supply pins VDD_AO, VDD_RIM and VSS on M9 at
       their bump sites
   * - ``rid_SS.lib``, ``rid_TT.lib``, ``rid_FF.lib``
     - timing views of the ``func`` mode at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C)
   * - ``rid.v``
     - the final netlist
   * - ``rid.pg.v``
     - the final netlist with the supply connections of every cell
   * - ``rid.spef``
     - parasitics extracted from the final layout, for all three corners
   * - ``rid_func.sdc``, ``rid_rim_off.sdc``, ``rid_shift.sdc``
     - the constraints of each mode, in ps and fF
   * - ``rid.upf``
     - the two power domains, their supplies and power states, and the clamp
       isolation
   * - ``rid_ir_VDD_AO.png``, ``rid_ir_VDD_RIM.png``, ``rid_ir_VSS.png``
     - the static drop of each rail at the power of the peak workload, as
       sign-off analysed it

Each timing view is written in a session that holds its own corner alone,
because with several corners loaded the fast view takes the slow corner's
clock-to-output. The arcs include the clock insertion delay and the block's
own on-chip variation (5% on cells and nets), so you must not derate the cell
again at chip level. The early arcs are the groups that carry an
``sdf_cond``. Port drivers are left out of the views, because the model would
count a driver into every arc from its port and your top adds its own. The
SRAMs have a typical view only, so every arc through them is an estimate,
taken from that view with a 10% derate. ``pwr_ack`` reaches ``smp_ready`` and
``scan_out[5:0]`` through the clamps without a register, and the views carry
these arcs. Only the ``func`` mode has timing views. To time the ``rim_off``
or ``shift`` mode at chip level, read the block flat from ``rid.v``,
``rid.spef`` and that mode's SDC.

The kit has one set of extraction rules, so one SPEF serves every corner.

The SDC files are the committed constraints as read on the routed layout,
written out flat. Each port budget counts from the clock pin of one register
(``-reference_pin``), chosen so that its arrival stays nearest the mean at all
three corners. The files therefore fit this netlist only. The reason for each
exception and each case analysis is given in the committed constraints.

The UPF describes the RTL hierarchy, with ``u_rim`` in PD_RIM. The layout is
flat, so in the netlists ``u_rim/`` is only a prefix of the instance names,
and ``rid.pg.v`` gives the rail of every cell.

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
GDS. Before tape-out the memories must be replaced by real ones of the same
outline and pins.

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
     - ``u_ao`` and ``u_iso``, the L-shaped always-on region
     - must be on whenever the block is in use
   * - VDD_RIM
     - 0.7 V
     - ``u_rim`` and all eight SRAMs, the switched rectangle
     - switched on the board, by the handshake below
   * - VSS
     - 0 V
     - both regions
     - common

Both rails run at the same voltage, so no level shifters are needed. The block
contains no power switch.

Power bumps lie on a 50 um grid with VSS at alternate sites. On the
208.7 x 149.0 um die derived from the synthesis there are 12 sites: 2 VDD_AO
and 2 VSS in the row over the south strip, and 4 VDD_RIM and 4 VSS in the two
rows over the switched region. The block's supply pins stand on M9 at these
sites, and the LEF abstract gives each pin's net and place. Each region has its own
grid, and the two VDD grids never touch.

The static IR drop is signed off at 2.4% of each rail at the power of the peak
workload, which is 3% at 1.25 times that power. It is measured from the
block's own bumps. Drop in the package and the chip's distribution above the
bumps is not included, and the chip must budget it separately.

Clocks
------

``clk_core`` (850 MHz) enters on the south edge at the south-west corner, where
the baseband's clock root is expected. Inside the block its insertion delay is
at most 350 ps to every ``clk_core`` sink at SS, with at most 80 ps of skew,
so that you can balance the block with the baseband's other blocks. The
Liberty views carry the measured latency.

``hclk`` (400 MHz) is the fabric clock and is asynchronous to ``clk_core``.
It enters on the south edge. All crossings between the two clocks are inside
the block, and you need no constraint between them at chip level.

The port budgets in the interface document are counted from the mean clock
arrival at the block's registers, so chip timing must use the block's clock
latency, not an ideal clock.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - What the chip must provide
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - Asserted and released at any time, with ``clk_core`` running. The
       block synchronizes both edges.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - Released synchronously to ``hclk``, as the AHB-Lite system does, with
       ``hclk`` running.

Either reset can be asserted alone. After either one, software must COMMIT
again before the switched domain powers up, and after ``hresetn`` it must
first rewrite the staging registers. The interface document (Resets) lists
what each reset does.

Power handshake with the board
------------------------------

``pwr_req`` asks the board for VDD_RIM and ``pwr_ack`` reports that the rail is
good. They form a four-phase handshake, and the board controller must follow
the rules in the interface document (Power handshake). In short, ``pwr_ack``
follows ``pwr_req`` and falls before the rail is removed, and the board must
notice a low ``pwr_req`` of the holdoff's length. ``pwr_ack`` is asynchronous,
and it acts on the clamps without synchronization, so it must be glitch-free.

The board may drop VDD_RIM without a request, for instance when the operator
disables interference detection. It must then lower ``pwr_ack`` first, while
the rail is still good. The block sets STATUS.PWR_ERROR in that case.

Test mode and scan
------------------

``test_mode`` is static and must be 0 in functional use. When it is 1, the
clamps are open, the switched clock gate is on, the SRAMs are disabled and
``pwr_req`` is held high. VDD_RIM must therefore be on throughout a scan test.

Scan shift runs at 100 MHz (10 ns) on both clocks with ``test_mode`` and
``scan_en`` at 1. No chain mixes power domains or clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Chains
     - Flops
     - Output path
   * - 0 to 5
     - switched domain, ``clk_core``
     - through a clamp in ``u_iso``
   * - 6
     - always-on domain, ``clk_core``
     - direct
   * - 7
     - always-on domain, ``hclk``
     - direct

``scan_in[k]`` feeds chain k and ``scan_out[k]`` ends it. The ASAP7 scan flop
has only an inverted output, so a bit is inverted at every flop it passes.
Chain lengths are balanced within each group, and the final netlist gives the
length and order of each chain.

Timing modes
------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Use
   * - ``func``
     - both rails on, both clocks at speed
   * - ``rim_off``
     - VDD_RIM off with the clamps closed, both clocks at speed
   * - ``shift``
     - scan shift at 10 ns on both clocks

Every mode is signed off at the slow and fast corners with extracted
parasitics and 5% OCV. Each timing exception in the SDC carries its reason in
a comment.

Sign-off status
---------------

The block passes sign-off. The whole sign-off run on the routed layout of
run 10 (Layout runs of rid) ended with ``SIGNOFF PASS rid: 28 passed``. It ran
with ``--record`` on the sources of commit dc1ff62. A ``make signoff`` from a
clean checkout of commit 109c6dc then rebuilt every result and ended with
``SIGNOFF PASS rid: 29 passed``, the lock and the record comparison included,
with the same figures (run 11). The checks of frozen designs, antennas,
rebuilt views, hierarchy levels and listed faults do not apply to this block,
and the kit has no antenna rules.

Every mode passes setup and hold at every corner, on the extracted parasitics
with 5% OCV. The table gives the worst slack of each.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +41.8 ps
     - +25.9 ps
   * - ``func``
     - TT
     - +263.2 ps
     - +15.0 ps
   * - ``func``
     - FF
     - +362.6 ps
     - +8.6 ps
   * - ``rim_off``
     - SS
     - +41.8 ps
     - +25.9 ps
   * - ``rim_off``
     - TT
     - +263.2 ps
     - +15.0 ps
   * - ``rim_off``
     - FF
     - +362.6 ps
     - +8.6 ps
   * - ``shift``
     - SS
     - +873.3 ps
     - +25.9 ps
   * - ``shift``
     - TT
     - +972.0 ps
     - +15.0 ps
   * - ``shift``
     - FF
     - +1,024.3 ps
     - +8.6 ps

The worst setup path runs from an operand register of QF lane 1 into its
partial product. The worst hold at FF is a scan path between two shadow
registers of the always-on domain. Clock trees, port skew, slew and
capacitance pass in every mode.

The static drop of each rail is measured at the power of the peak interval,
51.57 mW, against the limit given above. That power counts the SRAMs from
their abstract Liberty views and the specification's estimates, so the total
and the drops on VDD_RIM and VSS are estimates. The activity comes from a
simulation without cell delays, which leaves glitch power out.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rail
     - Static drop
     - At
   * - VDD_AO
     - 2.18% (15.3 mV)
     - a report FIFO register in the east strip
   * - VDD_RIM
     - 1.74% (12.2 mV)
     - a clock buffer of the south-west quadrant
   * - VSS
     - 1.39% (9.7 mV)
     - CUSUM SRAM 2

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Sign-off figure
     - Result
   * - die
     - 208.656 x 149.04 um
   * - utilization
     - 54.05%
   * - standard cells
     - 43,570 synthesized, 49,538 placed
   * - router violations
     - 0
   * - DRC
     - 0 markers outside the rules that stock blocks also break
   * - window of the sustained run
     - 65,536 cycles at 8 columns, 256 cycles a pass
   * - testbench coverage
     - 100% of lines and branches
   * - mutants caught
     - 86.7% (26 of 30), and 95% in the control logic

The project's own checks (``make checks``) pass on the same netlist and
layout.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - scan shift
     - all 8 chains shift intact, and ``pwr_req`` is never low
   * - power sequencing
     - 25,430 checks, 0 unknown
   * - clock report, SS
     - 277.2 ps insertion delay, 43.8 ps skew
   * - clock report, FF
     - 190.9 ps insertion delay, 36.6 ps skew
   * - SLVT share
     - 6.7% of cells
   * - hand-off views (``make handoff``)
     - 15 views written, and they agree

Sign-off does not cover these points:

* The SRAMs are abstract macros with typical-only views and no layout. Every
  figure through them is an estimate, among them the timing of their paths,
  their power and the drops on VDD_RIM and VSS. DRC and LVS take them as
  their LEF pins.
* The UPF and the behaviour with a domain off are judged only by the
  project's own power-sequencing run. The direct path from ``pwr_ack`` to the
  clamps is listed in the crossing check with its reason and is not verified
  there.
* The locked limits give a planned size of 100,000 cells, twice the 50,000
  cells that the requirements name. This stands as an open item of the
  project's own in ``signoff/pending``.
* The kit has no LVS deck, so LVS traces the metal and vias to the cells'
  pins and extracts no devices. The DRC deck runs on 63 of the die's 315
  windows.
* The proof of the final netlist against the RTL rests on random simulation
  for 522 of its 31,003 compare points, which lie in the QF lanes' partial
  products. It holds ``scan_en`` at 0 and leaves ``scan_out`` out, which the
  scan shift run covers.

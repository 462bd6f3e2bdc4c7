Plan of rid
===========

``rid`` is a blind remote-interference detector for one sector of a 5G TDD
base-station baseband. It captures a 512-sample observation window from four
receive ports, correlates it against eight candidate Gold sequences at 256
lags, forms a GLRT statistic for each of the 2,048 hypotheses and runs a CUSUM
on each statistic from window to window. A hypothesis whose CUSUM reaches its
threshold is reported.

The block is one flat ASAP7 layout of 49,538 standard cells (run 10) and
eight SRAM macros, with ``clk_core`` at 850 MHz and an AHB-Lite register
port on ``hclk`` at 400 MHz. Its compute and all eight SRAMs are in a switched
supply domain (VDD_RIM), and its registers, configuration, report port and
power sequencer are in an always-on domain (VDD_AO). The top module and the
block are named ``rid`` throughout the flow and sign-off.

This document is the specification of the function, the schedule, the clocks
and the physical plan. What you see at the ports and registers is specified in
the interface document (Interface of rid), and the hand-off in the integration
notes (Integration notes for rid).

Function
--------

Every figure in this section is bit exact. The reference model and the
testbench are checked against it.

Samples
~~~~~~~

Sample n of a window holds one complex value x_p[n] = xi + j xq for each
receive port p = 0 to 3, with xi and xq 16-bit two's complement. A window has
samples 0 to 511.

Gold sequences
~~~~~~~~~~~~~~

Each candidate q = 0 to 7 has two 10-stage Fibonacci shift registers, A and B,
with state bits r[1] to r[10]. At each step the output is r[10], every bit
moves up one place (r[k] takes the old r[k-1]) and r[1] takes the feedback.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Register
     - Polynomial
     - Feedback into r[1]
   * - A
     - 1 + x^3 + x^10
     - r[3] xor r[10]
   * - B
     - 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10
     - r[2] xor r[3] xor r[6] xor r[8] xor r[9] xor r[10]

The two polynomials are a preferred pair, so the xor of their outputs is a
Gold sequence.
SEEDq bits [9:0] load A and bits [25:16] load B, with seed bit k-1 going to
r[k]. Gold bit g_m is the xor of the outputs of A and B at step m, and g_0 is
the output of the loaded state. Chip n (n = 0 to 255) takes two Gold bits::

    a_n = 1 - 2 g_(2n)        (I sign: bit 0 gives +1, bit 1 gives -1)
    b_n = 1 - 2 g_(2n+1)      (Q sign)
    s_q[n] = a_n + j b_n

Each generator therefore advances two steps a cycle. The generators restart
from their seeds at the start of every pass. A seed of all zeros holds its
register at zero. The RTL numbers the stages from 0, so r[k] is bit k - 1 of
its register.

Correlation
~~~~~~~~~~~

Hypothesis (q, l), with lag l = 0 to 255, has one complex correlation for each
port, c[p] = sum over n = 0 to 255 of x_p[l + n] conj(s_q[n]). Since the chips
are plus or minus one in each part, this takes only additions::

    acc_re = sum over n of ( a_n xi_p[l+n] + b_n xq_p[l+n] )
    acc_im = sum over n of ( a_n xq_p[l+n] - b_n xi_p[l+n] )

Lag 255 reaches sample 510, which is why the window holds 512 samples. Each
term is at most 2^16 in magnitude, so the sum of 256 terms fits a 26-bit signed
accumulator and never overflows.

Each part is rounded into a 16-bit signed result with an arithmetic shift
(floor)::

    c = (acc + 512) >>> 10

The result lies in [-16384, 16384].

Quadratic form
~~~~~~~~~~~~~~

W is a 4 x 4 Hermitian matrix. Its diagonal entries w00, w11, w22 and w33 are
real, and its upper entries w01, w02, w03, w12, w13 and w23 are complex, all
16-bit signed in each part. W_ii = w_ii + j0, and W_ij for i > j is conj(W_ji).
The statistic of a hypothesis is::

    y_i  = sum over j = 0..3 of W_ij c_j        exact, at most 34-bit signed per part
    ys_i = (y_i + 2^14) >>> 15                  per part, 19-bit signed
    z_i  = re(c_i) re(ys_i) + im(c_i) im(ys_i)  that is Re(conj(c_i) ys_i)
    T    = z_0 + z_1 + z_2 + z_3                exact, 36-bit signed

Lane 0 of the engine forms y_0, y_1, z_0 and z_1, and lane 1 forms y_2, y_3,
z_2 and z_3. T is the sum of both lanes.

CUSUM
~~~~~

Each hypothesis keeps an unsigned 32-bit state S, which is 0 after power-up.
For each window::

    D     = S + T - DRIFT                      exact and signed (38 bits suffice)
    S_new = 0           if D < 0
            2^32 - 1    if D > 2^32 - 1
            D           otherwise

DRIFT and THRESH are unsigned 32-bit. If S_new >= THRESH, a report is made
with S = S_new and the stored state becomes 0. Otherwise S_new is stored. The
report carries S_new, q, l and the window index in the format given in the
interface document (Reports), and from release 1.2 the report port adds the
LOST flag in bit 47 (see Engineering change of release 1.2). The window index
counts the windows started since the switched domain's last reset, modulo
2^16.

Units and hierarchy
-------------------

The hierarchy is kept through synthesis down to the units below, because the
floorplan places cells by module into their power domain.

.. list-table::
   :header-rows: 1
   :widths: 18 18 11 13 40

   * - Instance
     - Module
     - Domain
     - Clock
     - Contents
   * - ``u_ao``
     - ``rid_ao``
     - VDD_AO
     - hclk, clk_core
     - AHB-Lite slave, registers, configuration shadow and window copies,
       status and CLEAR handshakes, power sequencer, report FIFO, core reset
       synchronizer
   * - ``u_iso``
     - ``rid_iso``
     - VDD_AO
     - none
     - the clamp control gate and one clamp on every output of ``u_rim``
   * - ``u_rim``
     - ``rid_rim``
     - VDD_RIM
     - clk_core
     - the domain's own clock gate ``u_cg`` and the five units below
   * - ``u_rim.u_ingest``
     - ``rid_ingest``
     - VDD_RIM
     - clk_core
     - sample port, window buffers, four ``rid_sram_256x128``
   * - ``u_rim.u_seqgen``
     - ``rid_seqgen``
     - VDD_RIM
     - clk_core
     - eight Gold generators
   * - ``u_rim.u_corr``
     - ``rid_corr_bank``
     - VDD_RIM
     - clk_core
     - replay control, sample broadcast, ``COLUMNS`` instances of
       ``rid_corr_column``
   * - ``u_rim.u_qf``
     - ``rid_qf_engine``
     - VDD_RIM
     - clk_core
     - two ``rid_qf_lane`` instances and their schedule
   * - ``u_rim.u_det``
     - ``rid_detector``
     - VDD_RIM
     - clk_core
     - CUSUM pipeline, report formation, power-up sweep, four
       ``rid_sram_256x64``

SRAMs, clock gates, synchronizers and clamps sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Wrapper
     - Contents
   * - ``rid_sram_256x128``
     - one ``fakeram_256x128`` (256 words of 128 bits)
   * - ``rid_sram_256x64``
     - one ``fakeram_256x64`` (256 words of 64 bits)
   * - ``rid_clock_gate``
     - one ``ICGx1_ASAP7_75t_R``, with SE driven by ``test_mode``
   * - ``rid_sync``
     - a two-flop synchronizer with no logic between the stages
   * - ``rid_reset_sync``
     - the synchronizer of ``rst_core_n``
   * - ``rid_clamp``
     - one ``AND2x2_ASAP7_75t_R``, clamping to 0
   * - ``rid_clamp_ctrl``
     - one ``AO21x1_ASAP7_75t_R`` that forms the clamp control

Each clamp is a single kit cell inside its own wrapper so that synthesis cannot
merge it into the logic on either side.

The PDK's behavioural SRAM models OR each write into the stored word. The
project therefore has its own model of each macro (``tb/models``), with the
same pins and read timing, plain overwrite and an unknown array at power-up.
Every simulation uses these models, and synthesis never reads them.

The SRAMs have a typical-corner timing view only. Their clock-to-output of
about 220 ps is an estimate, and sign-off derates them by 10%. Every SRAM read
is registered in the cycle after the read.

Data flow
---------

The ingest writes sample n of a window into buffer b at SRAM 2b + n/256,
address n mod 256. Buffer 0 is SRAMs 0 and 1, buffer 1 is SRAMs 2 and 3.

``COLUMNS`` (C) is 8, 16 or 24, and L = C/8 is the number of lags of each
sequence in one pass. Column k (k = 0 to C-1) computes sequence q = k / L at
lag l0 + b, with b = k mod L. A pass with base lag l0 reads samples l0 to
l0 + 255 + L - 1, capped at 511, and broadcasts each one to every column.
Sequence q's chips pass through an L-stage delay line, so column (q, b) sees
chip n when sample l0 + b + n is broadcast. A column holds eight 26-bit
accumulators (four ports, real and imaginary) and only adds or subtracts. The
broadcast carries u = xi + xq and v = xi - xq for each port, because each
accumulator update is plus or minus one of them.

The broadcast is registered at its source and again once for every group of
four columns. At the end of a pass each column rounds its accumulators into a
result register. The result registers shift towards the quadratic-form engine,
one vector every 10 cycles, in column order k = 0 to C-1.

At C = 24 the last pass has l0 = 255, so its columns with b = 1 and 2 would
compute lags 256 and 257. These columns are masked and send no vector, and the
replay stops at sample 511.

Each lane of the engine performs one complex multiply-accumulate a cycle. A
hypothesis takes 8 MACs per lane for its two y_i and 2 for its two z_i, so 10
cycles. The second phase of one hypothesis is interleaved with the first phase
of the next. The multipliers are pipelined, and every accumulator closes in one
cycle.

The detector updates the state of hypothesis (q, l) in SRAM q/2 at address
(q mod 2) x 128 + l/2. Bits [31:0] of the word hold even lags and bits [63:32]
odd lags. Each statistic is one read-modify-write of its word, with at most 6
cycles from the read to the write-back. Statistics arrive at most one every 10
cycles, so a word is never in the pipeline twice and no bypass is needed.

Schedule and throughput
-----------------------

Passes run lag-major (l0 = 0, L, 2L and so on), with all eight sequences in
every pass. A pass takes 256 + L - 1 broadcast cycles and a window takes
ceil(256/L) passes, back to back. The engine and the detector finish a window
while the correlator starts the next one, so windows follow one another
without a gap as long as a full buffer is waiting.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 14 18 16 14

   * - Columns
     - L
     - Passes
     - Pass cycles
     - Window cycles
     - Window at 850 MHz
     - Lanes busy
   * - 8
     - 1
     - 256
     - 256
     - 65,536
     - 77.1 us
     - 80 of 256
   * - 16
     - 2
     - 128
     - 257
     - 32,896
     - 38.7 us
     - 160 of 257
   * - 24
     - 3
     - 86
     - 258
     - 22,188
     - 26.1 us
     - 240 of 258

The engine needs 10 cycles per vector, C x 10 cycles a pass, which fits in the
pass at every allowed C. ``COLUMNS`` is 8 as built (see Floorplan for the
reason). Sign-off checks the throughput as window cycles x C / 2048, which must
stay at 264 or below (256 at 8 columns).

The sustained run of the testbench (``test=sustained``) feeds back-to-back
windows of random full-scale samples. It prints ``FIGURE window_cycles`` (cycles
per window in steady state), ``FIGURE columns`` (from CONFIG) and the bounds of
the peak-power interval as ``FIGURE peak_from_ns`` and ``FIGURE peak_to_ns``.

The latencies below are counted in ``clk_core`` cycles on the RTL, at 8, 16
and 24 columns. Cycle n is the period between edges n and n + 1, and a signal
in cycle n is sampled at edge n + 1. The broadcast cycle of a sample is the
cycle in which the broadcast source register holds it, and B_p is the first
broadcast cycle of pass p. A column of lag offset b sees each sample b cycles
later than a column of offset 0.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - From
     - To
     - Cycles
   * - transfer of sample 511, correlator idle
     - ``win_start``, on which the window's configuration is copied
     - 3
   * - ``win_start``
     - B_0
     - 6
   * - B_p
     - B_(p+1), also across back-to-back windows
     - 256 + L - 1
   * - B_(p+1)
     - vector of column k of pass p enters the engine
     - 3 + 10k
   * - B_(p+1)
     - statistic of column k of pass p written back and its report pushed
     - 35 + 10k
   * - the switched domain's reset released (entry to RUN)
     - ``smp_ready`` high
     - 258

A masked column keeps its 10-cycle slot and sends nothing. A window's
``win_done`` comes in the cycle of its last statistic, which is hypothesis
(7, 255). If B is the last broadcast cycle of a window, that is B + 106 at 8
columns, B + 186 at 16 and B + 246 at 24. A report reaches the FIFO 3 cycles
after its push, as the interface document gives.

The next window follows without a gap when its sample 511 is transferred in
cycle B - 8 or earlier. Its ``win_start`` is then in cycle B - 5 and its
first broadcast cycle is B + 1. A later sample 511 in cycle X gives
``win_start`` in cycle max(X + 3, B - 2). The buffer of the finishing window
is free for a strobe transferred in cycle B - 3 or later.

The peak interval is the part of a steady-state pass p (p of 1 or more) in which
every column accumulates and both lanes load a multiply-accumulate in every
cycle for the vectors of pass p - 1. It runs from cycle B_p + 14 to cycle
B_p + 10C + 3, which is (C - 1) x 10 cycles, 70 cycles at 8 columns. In a
steady run B_p of window w lies in cycle 6 + p x (256 + L - 1) after that
window's ``win_start``. The
sustained run places it in the middle pass of its second window, and sign-off
takes its power and IR activity from it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 23

   * - Clock
     - Functional period
     - Shift period
     - Uncertainty (setup, hold)
   * - ``clk_core``
     - 1.176 ns (850 MHz)
     - 10 ns
     - 35 ps, 8 ps
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps, 8 ps

The two clocks are asynchronous. The configuration crosses from ``hclk`` to
``clk_core`` by a four-phase request and acknowledge. The status snapshot and
CLEAR cross by handshakes of the same kind, and their data words are held
stable while the request is high. Every single-bit crossing (ENABLE,
``pwr_ack``, and each side's reset indication) goes through ``rid_sync``. Each
path between the clocks is bounded by one ``clk_core`` period with a maximum
delay that ignores clock latency, and its hold check is removed. The
asynchronous inputs ``pwr_ack`` and ``rst_core_n`` are bounded the same way
from their pins, so that the direct clamp closes within one cycle. No clock
group or full false path is used.

No flop in the design has an asynchronous reset, because no ASAP7 scan flop
has one. ``rst_core_n`` is synchronized on assertion and on release by
``rid_reset_sync``, whose output is an ordinary synchronous reset of every
always-on ``clk_core`` flop and is timed as a ``clk_core`` path. ``hresetn`` is
released synchronously by the bus system, so the ``hclk`` flops use it directly
and the slave can take a transfer in the first cycle after reset. The switched
domain has no reset port. The sequencer holds it in a synchronous reset
(``rim_rst``) with its clock running. A core reset reaches the switched domain
in its first cycle: ``rim_rst`` and the switched clock enable are each ORed
with the synchronized core reset, so that the domain's own reset registers take
the reset rather than keep the state they had when the clock stopped, and the
clamps close in the same cycle. The minimum reset lengths and what each
reset does alone are given in the interface document (Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Case analysis and clocks
   * - ``func``
     - both rails on, both clocks at speed, ``test_mode`` and ``scan_en`` at 0
   * - ``rim_off``
     - as ``func``, with the output of the clamp control cell
       (``u_iso.u_ctrl.u_cell``) at 0, so every clamp output is a constant 0
   * - ``shift``
     - both clocks at 10 ns, ``test_mode`` and ``scan_en`` at 1

``test_mode`` holds the clamps open, the switched domain's clock gate on,
``pwr_req`` high and every SRAM enable low. Shifting the sequencer's own flops
then cannot close the clamps, stop the clock or drop the rail.

Power intent
------------

The UPF has two domains at 0.7 V with a common VSS. PD_AO is the top on VDD_AO,
and PD_RIM is ``u_rim`` on VDD_RIM. The rail is switched on the board, so the
block holds no power switch. Isolation is the RTL's own clamps in ``u_iso``,
and the UPF describes them as the isolation of PD_RIM's outputs.

Every output of ``u_rim`` passes through a ``rid_clamp`` that forces it to 0.
The outputs are ``smp_ready``, the report push and word, the window start
pulse and its tag, the tag of the window in the engine, the window done pulse,
the missed-slot pulse and the six switched scan outputs. The clamp control is
one gate::

    clamp_open = test_mode | (iso_open & pwr_ack)

``iso_open`` is a sequencer flop gated by the synchronized core reset, and
``pwr_ack`` is the raw port, so a rail that the board drops without warning is
isolated at once. Data and valid
outputs clamp to 0, so no port reports or accepts a transfer while the domain
is off. The inputs of ``u_rim`` need no isolation, because the always-on side
drives them.

The sequencer raises ``pwr_req`` when ENABLE and CFG_VALID are set, waits for
the synchronized ``pwr_ack``, runs the switched clock with the reset asserted
for 16 cycles, opens the clamps after 8 of them and then releases the reset.
The switched domain then zeroes the 256 words of each CUSUM SRAM and marks both
buffers free before ``smp_ready`` rises. Power-down closes the clamps, asserts
the reset and lowers ``pwr_req`` in one cycle, and stops the clock 4 cycles
later. The states,
the holdoff and the board's rules are given in the interface document (Power
states, Power handshake).

A report is held in an always-on register for 3 cycles, longer than the
``pwr_ack`` synchronizer, before it enters the FIFO. A report that the clamps
may have cut part way is therefore discarded.

Floorplan
---------

The outline follows from the areas at 54% utilization in a 1.4:1 rectangle.
The plan started from 7,000 um2 of cells (about 50,000 cells at an average of
0.14 um2) and the fixed SRAM area.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Each
     - Total
   * - four ``fakeram_256x128``, 16.72 x 84 um
     - 1,404.5 um2
     - 5,617.9 um2
   * - four ``fakeram_256x64``, 16.72 x 42 um
     - 702.2 um2
     - 2,809.0 um2
   * - standard cells, planned
     -
     - 7,000 um2
   * - sum
     -
     - 15,426.9 um2
   * - core at 54% utilization
     -
     - 28,568 um2

A 1.4:1 rectangle of 28,568 um2 is sqrt(1.4 x 28,568) = 200 um wide and 142.8
um tall, which was the planned core. Utilization counts cells and SRAMs over
the core, without halos.

The floorplan script (``flow/floorplan.py``) repeats this derivation on the
synthesized netlist and prints it. It adds the extra area of the scan flops,
5% of the logic for repair and 2% for the clock tree, and the tap cells, then
solves for a 1.4:1 die with a margin of 20 sites and 4 rows around the core
and rounds to the row grid. The outline as built, 208.7 x 149.0 um, is derived
in this way from the frozen netlist (see RTL freeze), and every figure below
is that of this die.

Cell counts
~~~~~~~~~~~

The first synthesis at 16 columns gave 60,853 cells, 22% above the plan. The
correlator bank held 36,198 of them, about 2,260 for each column. At 8 columns
the count fell to 43,238, which is nearer the planned 50,000, so ``COLUMNS``
is 8. Each figure below comes from the run named in its row. The placed
counts leave out the 5,800 tap and end cells (169 um2).

The plan is about 50,000 placed cells. The frozen netlist has 43,570 cells
after synthesis and 49,538 after routing (run 10). After the change for design
review row L3, release 1.0 has 44,266 and 49,600 (run 14). The size check of sign-off
allows at most 1.5 times the planned size of the specification's limits, which
is 100,000 cells. That figure is set at twice the estimate on purpose, because
synthesis settings alone move the count by about half.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Cells
     - Cell area
     - Run
   * - first synthesis, 16 columns
     - 60,853
     - 8,963 um2
     - run 01
   * - synthesis, 8 columns
     - 43,238
     - 6,499 um2
     - run 05
   * - synthesis of the frozen RTL
     - 43,570
     - 6,512 um2
     - run 10
   * - after detailed placement
     - 46,084
     - 7,466 um2
     - run 10
   * - after routing
     - 49,538
     - 7,798 um2
     - run 10

The routed cells of run 10 include 2,799 hold buffers and 361 clock buffers
(335 on ``clk_core`` and 26 on ``hclk``). Of the frozen netlist's cells, the
correlator bank holds 18,999, the engine 11,101 and the always-on domain 9,305
with 2,751 flops.

Regions
~~~~~~~

The always-on region is an L. A south strip runs the full width and holds the
AHB-Lite slave, registers, shadow, bridges and sequencer. It is at least 16 um
high, and the script makes it taller if the always-on cells need more room. An
east strip 10 um wide runs from the south strip to the north edge, with the
report port near its south end and the ``smp_ready`` clamp at its north end.

The switched region is the remaining rectangle, touching the north and west
edges. It holds every cell of ``u_rim`` and all eight SRAMs. A gap of 20 sites
and 4 rows without cell rows separates it from the L, so that no cell on one
rail abuts a cell on the other.

.. list-table::
   :header-rows: 1
   :widths: 35 35 15 15

   * - Region
     - Size
     - Area
     - Filled
   * - always-on L
     - south strip 16.2 um high, east strip 10.0 um wide
     - 4,658 um2
     - 38%
   * - switched rectangle
     - x 1.1 to 196.5 um, y 18.4 to 148.0 um
     - 25,320 um2
     - 57% with the SRAMs

Macros and data flow
~~~~~~~~~~~~~~~~~~~~

Data flows from the north edge to the south-east. The SRAM pins lie on one
long edge, on M4.

The four CUSUM SRAMs form a 2 x 2 block in the south-east corner of the
switched region, at x 156.8 to 196.5 um and y 18.4 to 103.4 um, beside the
report port. All four stand with their pins facing west, and a 6.2 um channel
between the two columns carries the east column's pins. The two SRAMs of each
column stand 1 um apart. The upper SRAM's lowest pin on M4 lies 48 nm above
its edge, and with the two abutting, the router could not reach that pin
beside the lower SRAM's obstruction and left a short to VSS (run 06).

The four sample SRAMs stand upright in a row under the north edge, west of the
CUSUM block's channel, at x 56.9 to 145.8 um and y 61.2 to 145.2 um. The row
stands ten rows (2.7 um) below the edge, so that the sample nets have room to
run along it to the ingest's input registers (run 04). Each
buffer's pair (SRAMs 0 and 1, SRAMs 2 and 3) faces one 11.0 um channel with its
pin edges, and the two pairs stand back to back. The channels hold the
ingest's write path and the replay's read path. The correlator array fills the
57 um to the west of the row and the area below it.

The script sizes each channel for the macro's pins, which need about half of
the M3 and M5 tracks, and for the hold buffers on the SRAM inputs, with a halo
of 2 um around every macro. The sample row (y 61.2 to 145.2 um) and the CUSUM
block (y 18.4 to 103.4 um) overlap in height, which is why they stand side by
side.

The correlator columns fill the west and south-west as an array with the
broadcast trunk through its centre. The engine sits in the south between the
array and the detector, next to the W copies in the south strip.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Ports
     - Edge
     - Position
   * - ``clk_core``, ``rst_core_n``
     - south
     - within 8 um of the south-west corner
   * - AHB-Lite, ``hclk``, ``hresetn``, ``pwr_req``, ``pwr_ack``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - along the south strip, west of the east strip
   * - ``smp_valid``, ``smp_data``, ``smp_strobe``
     - north
     - over the sample SRAM row
   * - ``smp_ready``
     - north
     - above the east strip
   * - ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - east
     - the 30 um above the south strip

The north edge takes 131 pins, the south edge 110 and the east edge 66. At the
M5 pitch of 0.048 um the 131 north pins need only 6.3 um, so they are spread
over the row to ease the routing into the ingest.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Each region has its own grid, and the two VDD grids never touch. Signals
route on M1 to M7 only.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Layers
     - Always-on grid (VDD_AO, VSS)
     - Switched grid (VDD_RIM, VSS)
   * - M1, M2
     - rails on every row, 0.018 um wide
     - the same
   * - M5
     - straps 0.12 um wide, pitch 5.4 um
     - the same
   * - M6
     - straps 0.288 um wide, pitch 5.4 um
     - the same
   * - M7
     - straps 0.544 um wide, pitch 5.4 um
     - the same
   * - M8, M9
     - mesh 1.7 um wide, pitch 5.4 um
     - the same (1.6 um wide at 10.8 um pitch up to release 1.0)

The SRAMs' supply pins run across each macro on M4 under the switched grid's
M5 straps, so the macros are joined to the grid by vias alone. The two VSS
grids are joined on M9 across the gap between the regions, over the width
that each pair of facing straps shares, so VSS is one net on the die.

The switched grid is drawn over the region's fence, and the fence begins one
row (0.27 um) below the lowest switched row, in the gap between the regions
where no row stands. Rows and placement are the same as with a fence on the
rows. A grid that ends exactly on its lowest rail drops every via stack from
that rail to M5, because its M5 straps then end too short to enclose a via.
In run 09 this left the lowest switched VSS rail fed from its ends alone, and
it read 2.92% drop.

Up to release 1.0 the switched mesh had half the straps of the always-on one,
and the bump grid was centred on the die, so no site fell over the east strip.
The always-on mesh got its density because the strip's current came from the
south strip's bumps over about 130 um of M9: with the switched mesh on both
grids, the first whole sign-off (run 07) measured 3.37% drop on VDD_AO at the
north end of the east strip, and the denser mesh took it to 2.20% in run 08.
Release 1.0 signed off at 2.24% there, close to the 2.4% bar.

From release 1.1 the bump grid of ``rid`` is laid as that of ``rid16``. Its
last column stands over the east strip, as far east as keeps the pad on the
die, and VSS takes alternate sites counted from that column, so the strip's
south site and every second site above it feed VDD_AO. The other sites over
each region feed that region's rail. On the 208.7 x 149.0 um die that is three
rows of four sites, 21.3 um east of the centred grid.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Row
     - VDD_AO
     - VDD_RIM
     - VSS
     - Sites
   * - A, in the south strip
     - 2
     - 0
     - 2
     - 4
   * - B, over the switched region and the east strip
     - 0
     - 2
     - 2
     - 4
   * - C, over the switched region and the east strip
     - 1 (site C4, over the east strip)
     - 1
     - 2
     - 4
   * - total
     - 3
     - 3
     - 6
     - 12

The shift gives VDD_RIM three sites instead of four. With the sparse switched
mesh, VDD_RIM then dropped 3.04% at the CUSUM SRAMs (run 22), so the switched
mesh now has the always-on pitch, which takes no signal track. Counting the
alternate sites from the east column rather than the west put a VDD_RIM site
beside the CUSUM block and took the worst rail from 1.65% to 1.20% (run 23).

Sign-off measures each rail at the power of the peak interval, 51.59 mW in the
release 1.1 layout. The eight SRAMs take 26.3 mW of it: the internal power of
their abstract Liberty views, with the specification's estimates of 1.0 and
0.7 mW each added on top. Counting both is on the safe side, since the
specification's 6.8 mW for the eight alone would draw less current through
VDD_RIM and VSS, so the total and the drops on those rails are upper
estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Rail
     - Release 1.0 (run 14)
     - Release 1.1 (run 24)
     - Worst point in release 1.1
   * - VDD_AO
     - 2.24%
     - 0.76% (5.29 mV)
     - an always-on clock cell at the west end of the south strip, at
       (8.6, 9.5) um
   * - VDD_RIM
     - 1.78%
     - 1.20% (8.40 mV)
     - a switched clock leaf buffer, at (54.1, 118.5) um
   * - VSS
     - 1.39%
     - 1.14% (7.95 mV)
     - CUSUM SRAM 2 (``u_rim/u_det/u_ram2``), at (188.1, 39.2) um

The floorplan script writes the bump list (net, x, y), and the block's supply
pins on M9 stand at these sites. The IR analysis feeds each rail there. The
integration notes list every site (Integration notes for rid, Supplies and
bumps).

Clock tree
----------

``clk_core`` enters at the south-west corner. The clock hook
(``flow/clock_tree.tcl``) builds the upper levels of its tree, and the tree
builder builds the rest below seven taps. Both branches are brought to one
mean latency, so every register on a port path is close to the mean clock
arrival, as the port budgets assume. The hook works in this order:

#. The switched domain's own clock gate ``u_rim.u_cg`` is placed at the
   centre of its 7,272 sinks. That point falls inside sample SRAM 1, as the
   planned centre of the switched region did, so the gate stands at the
   nearest point outside the SRAM's halo, about (82.1, 81.5) um in run 10.
#. The switched sinks are split into quadrants around the gate, with a tap
   at the centre of each. The kit's clock gate has the smallest drive, so it
   drives one buffer beside it, and that buffer drives the four taps.
#. The always-on sinks are split into the two halves of the south strip and
   the east strip, with a tap at the centre of each, and one buffer in the
   south strip drives the three taps.
#. A trunk of two ``BUFx16f`` buffers runs from the edge of the switched
   region above the clock pin to the gate, 137 um in run 10. The trunk cells
   stand in the switched region and are powered from VDD_RIM. Each drives up
   to 80 um of M6 and M7, because the trunk's wires are short for their load.
   With a buffer every 45 um the switched sinks came out at 418 ps (run 06).
#. The always-on branch runs along the south strip to its tap buffer through
   a delay chain of the same cells, with one buffer more than the trunk to
   stand for the clock gate.
#. A root buffer (``clk_core_root``) is placed beside the clock pin in the
   south strip and drives both branches.
#. The tree builder builds below the seven taps, with a skew bound of 30 ps,
   and builds the tree of ``hclk``.
#. The earlier branch takes as many extra buffers as whole stages fit into the
   difference of the two mean arrivals. In run 10 the always-on branch took
   four, which left the means 1.2 ps apart in the placement estimate
   (297.0 ps switched, 298.2 ps always-on).

Every net that the hook makes is routed at double width and spacing. The
clock cells are SLVT (``BUFx4`` to ``BUFx16f``), which takes about 30 ps off
the insertion delay at SS for a few hundred cells.

The project's clock report (``make clock-report``) measures the tree on the
routed layout over every ``clk_core`` sink, flops and SRAMs. The SRAMs have a
typical view only, so the figures at their clock pins are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Insertion, run 10
     - Skew, run 10
   * - SS
     - 277.2 ps
     - 43.8 ps
   * - FF
     - 190.9 ps
     - 36.6 ps

The latest sinks are the report FIFO's registers in the east strip, and the
earliest are the Gold generators and the correlator bank. At SS the
tree leaves 72.8 ps of the insertion limit and 36.2 ps of the skew limit.

``hclk`` drives the always-on domain only and is built as an ordinary tree.

Hold repair
-----------

Hold is repaired twice, at both corners. The first repair follows the clock
tree (``flow/clock_repair.tcl``) and works on the placement estimate. It keeps
10 ps of hold in hand, and 15 ps more at the 1,291 registers behind the input
ports and at the eight SRAM clock pins, because routing takes most from the
estimate at these endpoints. The extra margin is taken off again before the
stage writes its constraints. A margin of 25 ps at every endpoint cost about
9,500 hold buffers (run 07).

The second repair follows global routing (``flow/route_repair.tcl``) and
works on the routed layers. The placement estimate times every signal wire at
32 ohm per um, while the router takes the long nets from the input ports and
to the SRAMs onto M4 to M7 at 12 to 20 ohm per um. Those nets came out up to
30 ps faster than estimated, so after the first repair alone the worst hold
in sign-off was -5.4 ps at FF (run 09). The second repair uses the same
margins, takes its buffers into their power domains, legalizes them and
routes what moved. In run 09 it added 492 buffers and took the worst hold at
FF to +8.1 ps. The flow's own repair at this stage is not used, because it
leaves new cells outside their power domains.

Spare cells
-----------

From release 1.1, ``rid`` carries spare cells, so that a later logic change
can be made in the metal layers alone. They are added after global placement
(``flow/spares.tcl``) in groups, each group on one region's rail and fence,
and a change uses the nearest group of the region that holds its logic. The
integration notes list every group (Integration notes for rid, Spare cells).

A group must stand within about 20 um of every register and gate of its
region, so that the wires of a change stay short. The reach is measured in a
straight line, from a cell's centre to the centre of the group. The script
chooses, for each region, the grid with the fewest points whose farthest
corner point lies within that reach, which is half the diagonal of a grid
cell. A routed wire to that corner runs along both sides, up to half the sum
of the two pitches (26.9 um in the switched rectangle), and a change must be
timed with its real wires. Holding the routed length to 20 um would take about
twice the groups.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Region
     - Area
     - Grid
     - Pitch
     - Farthest point
   * - switched rectangle
     - 195.4 x 129.6 um
     - 5 rows, 7 columns
     - 27.9 x 25.9 um
     - 19.0 um
   * - always-on south strip (row 0)
     - 206.5 x 16.2 um
     - 6 columns
     - 34.4 um
     - 19.0 um
   * - always-on east strip (column 6)
     - 10.0 x 130.7 um
     - 4 rows
     - 32.7 um
     - 17.1 um

Grid points that fall on an SRAM are moved to the nearest edge of its keep-out
(the SRAM with its halo and 1 um more) that lies at least 1 um inside the
region and on no other SRAM. In ``rid`` that is always a channel of the sample
row or of the CUSUM block, because the keep-outs of the sample row reach to
within 1 um of the north edge. Three such points would land within 10 um of a
group already in that channel and are dropped, so ``rid`` has 32 groups in the
switched region and 10 in the always-on L. The legalizer then settles each
group on the rows around its point. Measured on the routed layout of run 24,
no register or gate is farther than 19.0 um from a group of its region,
including the two rows above the sample SRAMs.

A group holds the cells that a small fix needs, in the flavours that the
logic already uses: RVT gates and the LVT scan flop of every register.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cells
     - Use
   * - ``INVx1``, ``INVx2``, ``BUFx2``, ``BUFx4`` (RVT)
     - invert or buffer a signal; ``BUFx4`` drives a longer wire
   * - ``NAND2x1``, ``NOR2x1`` (RVT)
     - gate an enable or a condition
   * - ``AO21x1``, ``OA21x2`` (RVT)
     - an AND-OR or OR-AND term in one cell
   * - ``XOR2x2`` (RVT)
     - a compare or parity bit
   * - ``AO22x1`` (RVT)
     - with the inverter, a 2-input mux, which the kit lacks as a cell
   * - ``SDFHx1`` (LVT)
     - one register, with ``SE`` and ``SI`` tied low
   * - ``TIELOx1`` (RVT)
     - ties every input of the group

The 42 groups of 12 cells add 504 cells and about 50 um2 of cell area. Of the
51,238 placed cells that sign-off counts in release 1.1 (run 24, without fill,
decap, tap cells and SRAMs), 504 are spares and 1,134 more than in release
1.0 are buffers of the repair after the clock tree, which started from a
different placement (Release notes of rid, Release 1.1). With the SRAMs
counted, as the spare check counts, the spares are 0.98% of 51,246. The spares
serve no function until a change joins them, and they are the block's only
such cells: a later metal-only change needs them on the base layers. Every input is tied to the group's own tie cell, every output is open,
and no spare joins a scan chain, since the chains are stitched before the
spares are added. Timing takes each tie net as the constant 0, so a spare
flop is neither clocked nor an endpoint, and no exception names the spares.
The gates and tie cells are marked dont_touch, so repair, filler insertion and
the clock tree leave them alone. The flops are left free, because the
sign-off command's notes on closing report that a dont_touch spare flop
stopped the clock tree builder. With the clock pin tied that was not tried
here. A flop that no net loads is not changed by repair either, and
``make spare-check`` confirms that every group still holds its flop in the
routed layout.

The spare flop's clock pin is tied low, not joined to the clock tree. It then
loads no clock net and costs no skew or clock power. A change that uses the
flop cuts its clock pin from the tie net and joins it to a leaf net of the
clock of the logic that it changes: ``clk_core`` below the switched clock gate
in the switched region, and ``clk_core`` or ``hclk`` in the always-on L,
whose register file runs on ``hclk``. The spare table names the nearest leaf
buffer of each clock for every group. The leaf then drives about 0.5 fF of pin
and the wire more, so the change must time it again.

Utilization counts the standard cells, taps and SRAMs over the core area,
without fill and decap cells and without halos. The floorplan check holds a
placed layout to 54% within 2 points, because the tree and the hold buffers
come later, and the routed layout to 54% within half a point
(``make routed-floorplan``).

Engineering change of release 1.2
---------------------------------

The change of release 1.2 alters the function of ``rid`` in the metal layers
alone, on its spare cells, and release 1.3 carries it. The report port gains
LOST, a flag in bit 47 of the head report that tells software that reports
were dropped behind it, and ID reads 0x5249_4402, whose low byte is the
revision of the logic (0x01 in ``rid`` without the change and in ``rid16``).
The interface document gives the rules of LOST, what DROPPED counts and the
ID of each design and release (Interface of rid, Reports and Releases). Every
other port and register behaves as in ``rid``'s own sources.

In the RTL, LOST is one register of the report port on ``clk_core``. The core
reset clears it, a drop at a full FIFO sets it, and otherwise the transfer of
the head report clears it. Bit 47 of every stored report is zero, so
``rpt_data[47]`` is bit 47 of the head entry ORed with the register. The
register slave's ID value changes in its low byte only.

The change leaves ``rid``'s own sources as they are. They hold release 1.1's
function with the correction of COMMIT of release 1.3 (Release notes of rid,
Release 1.3), and ``make`` builds ``rid``'s routed database from them, whose
DEF and database digests ``eco/start.sha256`` holds. ``rid16`` is built from
the same sources without the change. The changes to the RTL, the model and the
testbench are patches in ``eco/``, which make applies to a copy of ``rid``'s
sources in ``build/rid_eco1/``.

The change is made by a scripted stage of the layout flow, whose start is
``rid``'s routed database. It uses spare cells of the always-on region
only: one ``SDFHx1`` flop of the group nearest the report FIFO and port, whose
``CLK`` is cut from its tie and joined to the nearest ``clk_core`` leaf of the
always-on region that the spare table names, and spare gates of the nearest
groups for the flop's next state and for the ID's read data. The stage taps
the existing nets of the drop and transfer conditions and of the register
slave's read decode rather than build that logic again. ``SDFHx1`` has only ``QN``, so the flop
stores LOST itself and its ``QN`` serves as the inverse that the hold gate and
bit 47 need. No cell is added,
removed, moved or resized, and every spare keeps its instance name, because a
rename counts as a cell removed and another added. The wiring of every net
whose pins do not change is kept, so only the changed nets are routed again.
``SE`` and ``SI`` of the flop stay tied low, so it is a functional flop on no
scan chain, and scan does not test the LOST logic.

The stage uses the flop, NOR2, AO21, NAND2 and ``BUFx2`` of ``spare_ao_1_6``,
the group nearest the report port, and the AO21, OA21 and first inverter of
``spare_ao_0_3``, the group nearest the read-data registers. LOST's next state
is the existing drop condition, already gated by the core reset (the input of
the DROPPED counter's stage), ORed with LOST held while neither a core reset
nor a transfer comes (a NOR2 of ``QN`` with the existing net that is high on
either). A NAND2 of ``QN`` with the FIFO's inverted bit 47 gives bit 47 and
drives ``rpt_data[47]`` through the spare ``BUFx2``, because sign-off's electrical
check requires a buffer between every port and its logic. The spare buffer takes the place of
the port buffer, which stays in place with its output open, because no cell
may be removed. The NAND2 takes the FIFO's inverted bit from the hold buffer
that the bit's flop drives beside it (``u_ao/net6663``, on M2 and M3), because
the flop's ``QN`` net itself and the port buffer's input run up to M7, and a
net that the stage taps there would lose its wiring on M6 and M7. For ID, bit
1's next state ORs in bit 0's next state ANDed with the slave's decode of word
0, and bit 0's next state is ANDed with the inverse of that decode. The block
has that inverse already, but its wiring runs up to M7, so the stage builds it
again with a spare inverter to keep those layers as they are.

The changed nets are routed on M2 to M4. A tapped net whose wiring ran higher
is routed again whole, because the router routes anew any net with wire above
its top layer, so M5 and V4 lose the old wiring of one net, the ``clk_core``
leaf, and gain none. M6 to M9 and V5 to V8 stay exactly as in ``rid``'s
database.

The stage writes a change list: each spare used (group, cell and instance),
each pin cut from a tie or joined, each net made or changed, and the port
touched. The list is committed, and the release notes give it with the
metal and via layers that the change touches (Release notes of rid, Release
1.3).

The change has its own sign-off configuration, ``signoff/rid_eco1.toml``
(level ``rid_eco1``, built in ``build/rid_eco1/``). It includes the same
locked limits as ``rid`` and holds every entry of ``rid.toml`` that is not a
file of the layout (modes, macros, power, port budgets, exceptions, crossings
and inserted logic), none of them laxer. A script of the change's own checks
(``scripts/compare_configs.py``) compares the two configurations. The
configuration adds:

* a ``[frozen]`` table. Its start is ``rid``'s routed database. It keeps
  the ports, pins, pin order, outline, placement, base layers and clock tree,
  except for the used spare flop, whose clock pin joins the tree, and it
  holds every routing and cut layer that the change does not touch, M8, M9
  and their vias included;
* goals of its own on the frozen figures: no cell added, removed, moved or
  resized, and no more nets routed again than the change list names;
* the resynthesized patched RTL as the synthesized netlist, so that the
  equivalence check proves the changed netlist against it, while the RTL
  check compares the changed netlist with the patched RTL.

The testbench keeps to sign-off's limit of twelve runs. One new run,
``test=lost``, covers the rules of LOST and DROPPED in sequence, and the ID
read joins ``test=regs``. The power-sequencing run of the changed final
netlist holds ``rpt_ready`` low long enough for reports to drop and reads ID.
The new timing paths are the drop and transfer conditions into the LOST
flop, the flop to ``rpt_data[47]`` under the 470 ps output budget, and ID's
read data under AHB-Lite's 1,000 ps. ``rid16`` keeps bit 47 at zero until a
layout of its own takes the change. The release is signed off when one
``make signoff`` gives SIGNOFF PASS for both ``rid`` and ``rid_eco1``, and
``make signoff DESIGN=rid16`` at the same commit gives SIGNOFF PASS for
``rid16``.

The spares that the change uses count as used. The spare table marks them,
and the spare check holds the other 496 spares to their ties and open outputs,
while the power-intent and scan checks count the LOST flop as a functional
flop of the always-on region on no scan chain. The stage checks the start's
DEF and database digests before it edits, and the change list that it writes
must equal the committed one, so a start that differs from the committed
digests stops the stage rather than giving another change.

Budgets
-------

The port budgets are given in the interface document (Ports). At 1,176 ps and
2,500 ps they leave the following for the logic inside the block, before the
5% derates.

.. list-table::
   :header-rows: 1
   :widths: 35 15 15 35

   * - Ports
     - Budget
     - Uncertainty
     - Left inside
   * - ``smp_valid``, ``smp_data``, ``smp_strobe``
     - 500 ps
     - 35 ps
     - 641 ps to the first register
   * - ``smp_ready``
     - 500 ps
     - 35 ps
     - 641 ps from the clock
   * - ``rpt_valid``, ``rpt_data``
     - 470 ps
     - 35 ps
     - 671 ps from the clock
   * - ``rpt_ready``
     - 470 ps
     - 35 ps
     - 671 ps to the first register
   * - ``pwr_req``
     - 500 ps
     - 35 ps
     - 641 ps from the clock
   * - AHB-Lite, ``hresetn``
     - 1,000 ps
     - 75 ps
     - 1,425 ps on ``hclk``

``pwr_req`` comes from a flop through one OR gate with ``test_mode``, and
``rpt_valid`` and ``rpt_data`` come straight from flops (the FIFO shifts
towards its head entry). From release 1.2, ``rpt_data[47]`` comes from the
LOST flop through the spare NAND2 and buffer of the change, and these must
fit the same 671 ps.

The static IR limit is 3% of each rail at 1.25 times the power of the peak
workload. Static drop is proportional to current, so the limit is 3% / 1.25 =
2.4% at the peak interval's own power, 16.8 mV on a 0.7 V rail. Sign-off
measures each rail against 2.4% with the activity of the peak interval. The
SRAMs are counted at 1.0 mW for each ``fakeram_256x128`` and 0.7 mW for each
``fakeram_256x64``, 6.8 mW on VDD_RIM in all. These powers are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Target
     - Measured by
   * - placed standard cells
     - about 50,000 (49,600 after routing in run 14, and 51,238 with 504
       spares in release 1.1, run 24)
     - cell count at placement
   * - window
     - ceil(256/L) passes of 256 + L - 1 cycles
     - ``FIGURE window_cycles`` of the sustained run
   * - ``clk_core`` insertion delay
     - 350 ps at most, at SS
     - the project's clock report (``make clock-report``)
   * - ``clk_core`` skew
     - 80 ps at most, at SS and FF
     - the project's clock report (``make clock-report``)
   * - SLVT cells
     - 25% of cells at most
     - the project's count on the final netlist (``make vt-share``)
   * - utilization
     - 54% of the core, within 2 points at placement and half a point after
       routing
     - the floorplan check at placement and on the routed layout
       (``make routed-floorplan``)
   * - spare cells (release 1.1)
     - a group within about 20 um of every register and gate of its region,
       about 1% of the cells
     - the spare check on the routed layout (``make spare-check``)
   * - static IR drop
     - 2.4% of each rail at the peak interval
     - sign-off, for each rail
   * - placed timing at SS
     - within 5% of the period, with scan, clock gates, OCV and uncertainty
     - the placement report

RTL freeze
----------

The RTL is frozen at commit 1d5a565, which numbers the Gold generators'
stages from 0 and leaves their function unchanged. The frozen design has 8
columns and makes a COMMIT again when a core reset has undone it (e049d52).
From release 1.3 it also requests again a COMMIT that a core reset overtakes
before the commit is confirmed (cb51471).
After freeze, an RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason.

The outline at freeze follows from the synthesized netlist of the frozen RTL
at 54% utilization, with the growth terms of the floorplan script.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Item
     - Area
   * - standard cells, synthesized (43,570 cells, 10,015 flops)
     - 6,512.4 um2
   * - scan flops, 0.0729 um2 more for each flop
     - 730.1 um2
   * - repair (5%) and clock tree (2%) of the cells with scan
     - 507.0 um2
   * - tap and end cells, estimated
     - 162.5 um2
   * - eight SRAMs
     - 8,426.9 um2
   * - sum
     - 16,338.9 um2
   * - core at 54% (sum / 0.54)
     - 30,257 um2

The die is 1.4 times as wide as it is tall, with a margin of 1.08 um (20
sites, 4 rows) on every side, and the core is rounded up to the row and site
grid. That gives a core of 206.5 x 146.9 um (30,330 um2) in a die of
208.7 x 149.0 um (208.656 x 149.04 um, 31,098.1 um2). Run 10 was built on this
outline from the frozen netlist and reached 54.05% utilization after routing.
The outline is now a goal of the specification's limits: the die area must lie
between 31,000 and 31,100 um2, which sign-off judges on every run. The SRAM
area comes from the PDK's abstract macros and is an estimate.

Derivative rid16
----------------

``rid16`` is the design with the planned 16 columns. Release 1.0 of ``rid``
has 8 columns, because the first synthesis at 8 came nearest the planned
50,000 placed cells (see Cell counts). At 16 columns a window takes 128 passes
of 257 cycles, 32,896 cycles, half of the 65,536 of ``rid``, for about 70,000
placed cells. Both blocks can stand in one library, and every sector of the
baseband can take either.

The RTL is that of ``rid``, frozen as the section RTL freeze says, with
``COLUMNS`` at 16. The top ``rid16`` (``rtl/rid16.sv``) is ``rid.sv`` with
another module name and another default for ``COLUMNS``, written by
``scripts/derive_top.py``; CI fails when the committed copy differs from what
the script writes. Every unit below the top is the same file, and every
instance keeps the name that it has in ``rid``, so the constraints, the power
intent and the layout hooks serve both designs unchanged. The testbench takes
the top by the define ``RID_TOP`` from the design file
(``designs/rid16.json``) and reads the column count from the CONFIG register,
so it overrides no parameter. A change of the RTL needs a reason from a
report, a review or a failing test, and then both designs are built again on
it.

One flow serves both designs, chosen by ``DESIGN`` (``make DESIGN=rid16
...``), and each builds in a folder of its own (``build/rid``,
``build/rid16``). The settings that differ are few, and each names its reason
where it stands: the bump grid (``mk/designs.mk``) and the switched mesh
(``flow/config.mk``).

Outline
~~~~~~~

The outline follows from the first synthesis of ``rid16`` by the method of
the section RTL freeze: the synthesized cells, the extra area of the scan
flops, 5% of the logic for repair and 2% for the clock tree, the tap cells
and the SRAMs, at 54% utilization, in a 1.4:1 die with a margin of 20 sites
and 4 rows, rounded up to the row and site grid. ``flow/floorplan.py`` takes
every figure from the design's netlist and prints this derivation into
``build/rid16/floorplan/derivation.txt``.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Item
     - Area
   * - standard cells, synthesized (60,493 cells, 13,285 flops)
     - 8,970.7 um2
   * - scan flops, 0.0729 um2 more for each flop
     - 968.5 um2
   * - repair (5%) and clock tree (2%) of the cells with scan
     - 695.8 um2
   * - tap and end cells, estimated
     - 188.5 um2
   * - eight SRAMs
     - 8,426.9 um2
   * - sum
     - 19,250.4 um2
   * - core at 54% (sum / 0.54)
     - 35,648.8 um2

That gives a core of 223.884 x 159.3 um (35,664.7 um2) in a die of
226.044 x 161.46 um (36,497.1 um2), 1.400:1. The regions follow from the same
figures: the south strip is 16.2 um high (a bump pad; the always-on cells
alone need 7.9 um), the east strip 10.044 um wide, and the switched rectangle
runs from (1.08, 18.36) to (213.84, 160.38) um, at 57.2% with the SRAMs. The
sample row stands under the north edge at x 74.2 to 163.2 um and the CUSUM
block in the east of the switched region at x 174.2 to 213.8 um, each with
the channels of ``rid``. The pins stand on the edges of ``rid``.

Bumps and grids
~~~~~~~~~~~~~~~

In release 1.0 of ``rid`` the worst VDD_AO drop, 2.24% against 2.4%, lies at
the north end of the east strip, whose cells draw their current over M9 from the south strip's
sites alone (see Power grid and bumps). The east strip of ``rid16`` is 12 um
longer, and a bump grid centred on its die would put the last column at
x = 213.0 um, 1.9 um west of the strip, so the strip would again have no site.
The bump grid of ``rid16`` is therefore set so that its last column stands
over the east strip, as far east as keeps the pad on the die (x = 218.044 um,
the pad's east edge on the die's). The pad covers every always-on M9 strap of
the strip. That gives three rows of five sites on the 50 um pitch, with VSS at
alternate sites.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Row
     - VDD_AO
     - VDD_RIM
     - VSS
     - Sites
   * - A, in the south strip
     - 3
     - 0
     - 2
     - 5
   * - B, over the switched region and the east strip
     - 0
     - 2
     - 3
     - 5
   * - C, over the switched region and the east strip
     - 1 (site C5, over the east strip)
     - 2
     - 2
     - 5
   * - total
     - 4
     - 4
     - 7
     - 15

``make DESIGN=rid16 bump-table`` prints the sites with their centres. The shift
of the grid gives the site at (213, 109) um, which a centred grid gives to
VDD_RIM, to VDD_AO as C5. With the switched mesh of ``rid`` (M8 and M9 straps
1.6 um wide at 10.8 um pitch), the logic of the QF engine and the detector
above the CUSUM block, about 90 um from the nearest VDD_RIM sites (B4 and C3),
dropped 2.73% (run 15). The switched mesh of ``rid16`` is therefore the
always-on one, 1.7 um straps at 5.4 um pitch on M8 and M9. M8 and M9 carry no
signal, so the denser mesh takes no routing track. The grids are otherwise
those of ``rid``, and release 1.1 of ``rid`` took over both the bump grid and
the denser mesh (see Power grid and bumps).

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Rail
     - Static drop, run 16
     - Worst point
   * - VDD_AO
     - 0.41% (2.86 mV)
     - a clock leaf buffer of the south strip, at (160.1, 12.2) um
   * - VDD_RIM
     - 1.36% (9.55 mV)
     - a clock leaf buffer of the north-east logic, at (166.2, 150.9) um
   * - VSS
     - 1.20% (8.37 mV)
     - an ingest input register under the north edge, at (138.2, 157.1) um

The drops are at the power of the peak interval of ``test=sustained`` with
all 16 columns and both lanes busy, 61.58 mW, of which the eight SRAMs take
26.2 mW from their abstract views and the specification's estimates, so the
figures are estimates. The IR maps are in ``runs/`` (``rid16_ir_*.png``).

Cell counts and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

The planned size at 16 columns is about 70,000 placed cells. The specification's
limits of ``rid16`` give 140,000, twice it, for the reason given for ``rid``
in Cell counts.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Cells
     - Cell area
     - Run
   * - synthesis, 16 columns, frozen RTL
     - 60,493
     - 8,971 um2
     - run 15
   * - after routing, taps and end cells aside
     - 69,291
     - 10,715 um2
     - run 16

The correlator bank holds 35,855 of the synthesized cells, the engine 11,181
and the always-on domain 9,220 with 2,751 flops. Placement reaches 54.17%
utilization after routing.

At 16 columns L = 2, so a pass takes 256 + L - 1 = 257 broadcast cycles and a
window 128 passes, 32,896 cycles (38.7 us at 850 MHz), as Schedule and
throughput gives. ``test=sustained`` measures 32,896 cycles a window, 257
cycles a pass against the limit of 264.

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

The clock hooks are those of ``rid``. The switched domain has 10,542
``clk_core`` sinks under its four taps, against 7,272 in ``rid``. At SS the
insertion delay is 285.9 ps with 40.3 ps skew over flops and SRAMs, and at FF
192.1 ps and 28.1 ps (run 16). Setup passes with +28.6 ps at SS and hold with
+7.8 ps at FF, in every mode.

Speed grade rid_950mhz
----------------------

``rid_950mhz`` is the 8-column block with the function of release 1.3 of
``rid`` (LOST in ``rpt_data[47]``, ID 0x5249_4402), closed with ``clk_core``
at 950 MHz (1.052 ns) in a layout of its own. A window of 65,536 cycles then
takes 68.9 us instead of 77.1 us.

Every other target of ``rid`` stands as it is: ``hclk`` at 400 MHz, the
clock uncertainties, the port budgets in ps, an insertion delay of at most
350 ps and a skew of at most 80 ps over every ``clk_core`` sink, at most 25%
SLVT cells, 54% utilization in a 1.4:1 outline, M1 to M7 for signals, a static
IR drop within 2.4% of each rail at the peak interval's power, the three modes
with shift at 100 MHz, the power-sequencing run, scan chains within one domain
and at most 264 cycles a pass. The grade keeps every name of ``rid`` below its
top (clocks, modes, port prefixes, rails, regions and instances), so the power
intent and the layout hooks serve it unchanged. Its level, layout cell and
views are named ``rid_950mhz``. It builds in ``build/rid_950mhz/`` from its
design file (``designs/rid_950mhz.json``, ``make DESIGN=rid_950mhz``) and is
signed off by ``signoff/rid_950mhz.toml`` under the specification's limits of
the grade (``signoff/rid_950mhz.limits.toml``).

The sources are ``rid``'s RTL with the change's patch applied to a copy, as
for ``rid_eco1``, and the top is that copy's ``rid.sv`` under the grade's
module name, written by ``scripts/derive_top.py`` as for ``rid16``. No RTL is
changed for speed, so the grade is reached by implementation alone. The
constraints in ``constraints/rid_950mhz/`` set ``::rid_core_period`` to
1,052 ps and read ``constraints/rid.sdc``, so every bound that follows the
``clk_core`` period moves with it and nothing else changes. The testbench is
that of release 1.3 (``tb/`` with ``eco/tb.patch``) with its twelve runs, in
which ``test=regs`` derives the bounds of the busy bits from the two clock
periods (see Testbench and throughput). The grade's own layout setting stands
in its design file (``flow/designs/rid_950mhz.mk``), so it changes the layout
of no other level.

Timing budget
~~~~~~~~~~~~~

At 1.052 ns every ``clk_core`` path has 124 ps less than at 1.176 ns. The
port budgets keep their values in ps, so the part left inside the block
shrinks by the same 124 ps.

.. list-table::
   :header-rows: 1
   :widths: 32 12 13 21 22

   * - Ports
     - Budget
     - Uncertainty
     - Left inside at 1,176 ps
     - Left inside at 1,052 ps
   * - ``smp_valid``, ``smp_data``, ``smp_strobe``
     - 500 ps
     - 35 ps
     - 641 ps
     - 517 ps to the first register
   * - ``smp_ready``
     - 500 ps
     - 35 ps
     - 641 ps
     - 517 ps from the clock
   * - ``rpt_valid``, ``rpt_data``
     - 470 ps
     - 35 ps
     - 671 ps
     - 547 ps from the clock
   * - ``rpt_ready``
     - 470 ps
     - 35 ps
     - 671 ps
     - 547 ps to the first register
   * - ``pwr_req``
     - 500 ps
     - 35 ps
     - 641 ps
     - 517 ps from the clock
   * - AHB-Lite, ``hresetn``
     - 1,000 ps
     - 75 ps
     - 1,425 ps
     - 1,425 ps on ``hclk``

To find the paths that must change, the routed layout of release 1.1 (DEF
digest ``f6c30758...``, which a checkout of commit 11f803a rebuilds) was timed
at SS with OpenSTA under the grade's constraints
(``constraints/rid_950mhz/func.sdc``, clock tree built, propagated clocks).
The session reads the slow Liberty of the LVT, RVT and SLVT cells (groups AO,
INVBUF, OA, SEQ and SIMPLE) and the SRAM views, as the layout flow does. The
SS parasitics are those that sign-off extracted for ``rid`` from this layout
in run 29, the run that signed off ``rid`` and ``rid_eco1`` together, and they
reproduce the release's worst slack of 42.6 ps at 1.176 ns. Of the 22,671
setup paths at SS (the worst path to each endpoint in each path group, over
20,988 endpoints), 462 have less than 124 ps of slack at 1.176 ns. Exactly
these 462 fail at 1.052 ns, with a worst slack of -81.4 ps and a total of
-13,225 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Endpoints failing at 1.052 ns
     - Count
     - Worst at 1.176 ns
     - Worst at 1.052 ns
   * - correlator accumulators (``u_column.acc``)
     - 332
     - +48.9 ps
     - -75.1 ps
   * - lane partial products (``part_low``, ``part_mid``, ``part_high``)
     - 92
     - +42.6 ps
     - -81.4 ps
   * - lane products (``product``)
     - 25
     - +56.2 ps
     - -67.8 ps
   * - lane accumulators and sums (``acc_re``, ``acc_im``, ``sum_im``)
     - 8
     - +86.4 ps
     - -37.6 ps
   * - the engine's statistic (``u_qf/stat_value``)
     - 2
     - +104.3 ps
     - -19.7 ps
   * - the detector's CUSUM excess (``u_det/excess_*``)
     - 3
     - +122.6 ps
     - -1.4 ps
   * - total
     - 462
     - +42.6 ps
     - -81.4 ps

The worst path is lane 0's partial product, from ``u_lane0.op_b[20]`` to
``u_lane0.part_low[47]``. Its data path takes 1.068 ns through the launching
flop and 29 gates, 17 of which are the full-adder and majority cells of a
ripple carry in the final sum. It has +42.6 ps at 1.176 ns, so 81.4 ps must
come off it. Each correlator accumulator is a 26-bit three-input add with a
restart mux. The flow's own extraction (``6_final.spef``) is a little more
pessimistic, with +36.4 ps on the same path and 531 endpoints below 124 ps
(388 of them accumulators), in the same classes.

The other paths keep their margin at 1.052 ns. The table gives the least slack
of each group on the same layout and session.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Paths at SS
     - Slack at 1.052 ns
   * - SRAM read into the ingest's read register (clock-to-output 218 ps,
       240 ps with the 10% derate)
     - +575.9 ps
   * - SRAM write data (setup 50 ps)
     - +599.6 ps
   * - ``rpt_ready`` into the report FIFO
     - +17.1 ps
   * - core reset register to ``smp_ready``
     - +124.3 ps
   * - sample inputs to the ingest's input registers
     - +261.5 ps
   * - ``pwr_ack`` through the clamp control to ``smp_ready`` (bound of one
       period)
     - +282.9 ps
   * - report FIFO to ``rpt_data``
     - +306.3 ps
   * - sequencer to ``pwr_req``
     - +324.2 ps
   * - ``rst_core_n`` to its synchronizer (bound of one period)
     - +993.1 ps
   * - ``clk_core`` to ``hclk`` crossings (bound of one ``clk_core`` period)
     - +762.0 ps
   * - ``hclk`` to ``clk_core`` crossings (the same bound)
     - +778.7 ps

The SRAM paths rest on the typical-only abstract views and are estimates. The
bounds of ``pwr_ack``, ``rst_core_n`` and the crossings take the period from
the one variable of ``constraints/rid.sdc``, so they follow it without an edit.
Hold is checked at one clock edge, so the period does not change it at FF, and
the grade's hold is repaired as ``rid``'s (see Hold repair).

Release 1.1's layout lacks the paths that release 1.2 added: the LOST flop,
LOST in ``rpt_data[47]`` and the ID read data. Release 1.2 timed them on its
own layout at 1.176 ns (run 27, whose layout run 29 signed off with the same
digest). The ``clk_core`` paths lose the same 124 ps at 1.052 ns, while the ID
read data is an ``hclk`` path and keeps its slack. The grade's own layout times these
paths directly, and the last column gives what sign-off found there in run 32.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Release 1.2 at 1.176 ns, run 27
     - Left at 1.052 ns
     - Grade, run 32
   * - ``rpt_ready`` into the LOST flop, setup at SS
     - +366.2 ps
     - +242.2 ps
     - +269.3 ps
   * - ``rpt_ready`` into the LOST flop, hold at FF
     - +44.4 ps
     - +44.4 ps
     - +42.6 ps
   * - LOST in ``rpt_data[47]``, 470 ps output budget, setup at SS
     - +447.6 ps
     - +323.6 ps
     - +382.4 ps
   * - ``ahb_haddr`` into ``ahb_hrdata[1]``, 1,000 ps input budget, setup
       at SS
     - +468.6 ps
     - +468.6 ps
     - +527.6 ps

Closure plan
~~~~~~~~~~~~

The grade is closed in the order of the flow, one class of path at a time.
Every step keeps to ``rid``'s scripts and the specification's limits, and no
RTL is changed.

#. Lane partial-product sums and products. Synthesis runs against 1.052 ns and
   chooses the form of each adder and multiplier, so the ripple in the final
   sum of the partial products gives way to a faster carry where the path
   needs it. Each lane's accumulate still closes in one cycle, as the
   architecture fixes. Repair in the layout then sizes cells and moves the
   remaining cells of these paths to SLVT, within the cap of 25% (the grade's
   synthesized netlist has 6.7% SLVT, release 1.1 had 7.0% after routing).
   After global routing the grade repairs setup once more by threshold swaps
   alone (``RID_ROUTE_VT_SWAP``), so every cell keeps its footprint and place
   and none joins a domain, and hold is repaired after it.
   The engine stays in the south between the correlator array and the
   detector, next to the W copies.
#. Correlator accumulators. Synthesis and repair work on them as on the
   lanes. The broadcast is registered once for every group of four columns,
   so each accumulator path is local to its column, and the columns are
   placed so that each one's accumulators, adders and restart mux stand
   together beside its group's broadcast register.
#. The engine's statistic and the detector's excess registers are within
   20 ps and are left to synthesis and repair.
#. SRAM and port paths keep their margin, with the SRAMs in ``rid``'s
   arrangement. ``rpt_ready`` into the report FIFO keeps only 17 ps on
   release 1.1's layout. ``rpt_ready`` also drives the LOST flop through the
   transfer condition, with about 242 ps left at 1.052 ns from release 1.2's
   figures. The report port's registers, the LOST flop among them, therefore
   stay at the south end of the east strip beside their pins, and repair must
   not lengthen either path.
#. The clock tree keeps ``rid``'s structure: the switched clock gate at the
   centre of its sinks, four taps, the trunk, the matched always-on branch and
   a skew bound of 30 ps below the taps. The period changes neither insertion
   delay nor skew. Release 1.1 measured 271.0 ps and 35.6 ps at SS
   (run 24) against 350 ps and 80 ps, and every ps of skew on a critical
   path counts against the 124 ps that the period takes.

A class that is still failing after three well-founded attempts is listed in
``signoff/pending`` with its best figure and cause.

Outline
~~~~~~~

``flow/floorplan.py`` derives the outline of the grade from its own
synthesized netlist, as it does for ``rid`` (see RTL freeze): the cells, the
extra area of the scan flops, 5% of the logic for repair and 2% for the clock
tree, the tap cells and the SRAMs at 54% utilization, in a 1.4:1 die with a
margin of 20 sites and 4 rows. The core height is rounded up to a pair of
rows and the core width to the site grid. The figures below come from the
grade's synthesis of run 31 (43,506 cells and the eight SRAMs), the netlist
that run 32 laid out.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Item
     - Area
   * - standard cells, synthesized (43,506 cells, 10,016 flops)
     - 6,600.7 um2
   * - scan flops, 0.0729 um2 more for each flop
     - 730.2 um2
   * - repair (5%) and clock tree (2%) of the cells with scan
     - 513.2 um2
   * - tap and end cells, estimated
     - 163.3 um2
   * - eight SRAMs
     - 8,426.9 um2
   * - sum
     - 16,434.2 um2
   * - core at 54% (sum / 0.54)
     - 30,433.8 um2

Within the margins, that core needs a height of 147.131 um, which 545 rows
(147.15 um) would hold. The script takes 546 rows (147.42 um), because it
rounds the core height up to a pair of rows, for ``rid`` as for the grade.
The rows alternate between N and FS from an N row at the south edge, and
the kit's cells carry VSS on their lower edge. With whole pairs, every VDD
rail lies between the two rows of a pair, and the rails on the south and
north edges of the core are VSS, which both domains share. The south strip is
rounded to a pair of rows as well and the gap above it is 4 rows, so the
switched region also begins with an N row and holds whole pairs. The width
then follows from the 1.4:1 die.

That gives a core of 207.252 x 147.42 um (30,553.1 um2) in a die of
209.412 x 149.58 um (31,323.8 um2), 1.400:1, which is 0.7% more area than the
208.656 x 149.04 um (31,098.1 um2) of ``rid``. The first placement confirmed
this outline. Run 32 laid the grade out on it, with 546 rows, and sign-off
measured a die area of 31,324 um2 and a core of 30,553 um2. The grade's
limits, which belong to the specification, now hold this outline as a goal of
31,250 to 31,400 um2 on ``die_area_um2``, and the floorplan check holds the
1.4:1 aspect as for ``rid``.

Regions, pins, bumps and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan scripts of ``rid`` lay out the grade by the same rules, with
positions that follow its outline. On this die the south strip is
16.2 um high (the always-on cells alone need 9.1 um), the east strip 10.044 um
wide, and the switched rectangle runs from (1.08, 18.36) to (197.208, 148.5)
um, at 56.8% with the SRAMs. The sample row stands under the north edge at
x 57.6 to 146.6 um and the CUSUM block at x 157.6 to 197.2 um and y 18.4 to
103.4 um, each with the channels of ``rid``.

The pins stand on the edges of ``rid`` in the same order: ``clk_core`` and
``rst_core_n`` in the first 8 um of the south edge, the other south pins from
10 to 196.3 um, the samples on the north edge from 57.6 to 146.6 um,
``smp_ready`` over the east strip and the report port on the east edge from
17.3 to 47.3 um.

The bump grid is ``rid``'s, with its last column over the east strip as far
east as keeps the pad on the die. That gives the same twelve sites in three
rows of four, with the same net at each site (VDD_AO 3, VDD_RIM 3, VSS 6), on
a grid whose first column stands at x = 51.412 um instead of 50.656 um. The
VDD_AO site over the east strip is C4, at (201.4, 109.2) um. The grids are
those of ``rid`` from release 1.1, the switched mesh included.

The grade carries spare cells as ``rid`` does from release 1.1, placed by
``flow/spares.tcl`` after global placement: groups of the same twelve cells
on each region's rail, about 1% of the placed cells, with every register and
gate within about 20 um of a group of its region. The number of groups follows
from the grade's own regions and placement.

Power and IR drop
~~~~~~~~~~~~~~~~~

The power at the peak interval is estimated from release 1.2's sign-off power
(``rid_eco1`` in run 29, 51.59 mW at 1.176 ns). Every part of it but leakage
scales with the clock, by 1.176/1.052 = 1.118. The
specification's SRAM estimates of 1.0 and 0.7 mW at 850 MHz are scaled by the
same factor and rounded up, to 1.12 and 0.79 mW, as the grade's limits hold
them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Release 1.2, run 29
     - Grade, estimate
   * - standard cells, internal and switching
     - 25.25 mW
     - 28.23 mW
   * - SRAMs, internal and switching of their abstract views
     - 18.42 mW
     - 20.60 mW
   * - SRAMs, the specification's estimates
     - 6.80 mW
     - 7.64 mW
   * - leakage of cells and SRAMs
     - 1.12 mW
     - 1.12 mW
   * - total, returned on VSS
     - 51.59 mW
     - 57.58 mW
   * - VDD_AO
     - 3.87 mW
     - 4.32 mW
   * - VDD_RIM
     - 47.73 mW
     - 53.26 mW

Static drop is proportional to current, so the drops of run 29 scale with
each rail's power. These are estimates, because the grade's grid and bump
sites follow ``rid``'s on a die 0.4% wider and taller, and because the SRAM
power is counted as for ``rid`` (see Power grid and bumps). Sign-off measured
the grade's own layout against 2.4% in run 32, as the last column shows. Its
power at the peak interval was 58.15 mW, 1% above the estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - ``rid_eco1``, run 29
     - Grade, estimate
     - Grade, run 32
   * - VDD_AO
     - 0.76% (5.29 mV)
     - 0.85% (5.9 mV)
     - 0.72% (5.07 mV)
   * - VDD_RIM
     - 1.20% (8.40 mV)
     - 1.34% (9.4 mV)
     - 1.49% (10.4 mV)
   * - VSS
     - 1.14% (7.95 mV)
     - 1.27% (8.9 mV)
     - 1.27% (8.91 mV)

Testbench and throughput
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench reads the ``clk_core`` period from ``+period_ns``, which
sign-off sets from the design file's first clock, and prints the peak interval
in ns of that period. The grade's design file gives 1.052 ns, so the sustained
run gives sign-off's power check its activity at the period of the
constraints. The first run of ``make DESIGN=rid_950mhz bench`` printed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure of ``test=sustained``
     - ``rid_950mhz`` at 1.052 ns
     - ``rid_eco1`` at 1.176 ns, run 29
   * - ``window_cycles``, ``columns``
     - 65,536 and 8
     - 65,536 and 8
   * - ``peak_from_ns``
     - 105,560.310
     - 118,203.876
   * - ``peak_to_ns``
     - 105,633.950
     - 118,286.196
   * - peak interval
     - 73.64 ns, 70 cycles
     - 82.32 ns, 70 cycles

A window of 65,536 cycles with 8 columns gives 256 cycles a pass, against the
limit of 264.

The bench counts the peak interval from the capture of window 0, a fixed
number of ``clk_core`` cycles into the middle pass of window 1, and it checks
that every report leaves in the cycle that this schedule gives. The interval
therefore stands at the same place in the workload at either period. The
grade's interval starts 100,342.5 cycles after the start of the run and
``rid_eco1``'s after 100,513.5, because window 0 is captured 171 cycles
earlier. The bench's board model acknowledges ``pwr_req`` after a random
number of ``clk_core`` cycles, and the draw depends on how many random values
the bus model has drawn before it. A simulation of the sustained test at both
periods with sign-off's seed, with a monitor on the handshake, shows the
request rising in cycle 1,044 at either period, at the end of the holdoff,
but after 439 ``hclk`` cycles at 1.052 ns and 491 at 1.176 ns. The board
then took 24 cycles to acknowledge instead of 213, and the switched domain
ran from cycle 1,345 instead of 1,534. The bench's wait of 64 ``hclk``
cycles for a fresh status snapshot and its read of WINDOWS before the first
window take 18 cycles more at 1.052 ns, which leaves 171. Sign-off's power
check of run 32 took its activity from 105,560 to 105,634 ns, and the power
that it measured lies 1% above the estimate (see Power and IR drop), so the
interval holds the peak.

STATUS.COMMIT_BUSY and CLEAR_BUSY clear through a handshake to ``clk_core``
and back, so the number of ``hclk`` cycles for which they stay set follows the
ratio of the two clocks. The bench's ``test=regs`` once held them to
``rid``'s 13 to 21 cycles as constants, and at 950 MHz the RTL gave 12, so the
run failed in the bench and on both netlists in run 32, and coverage and
mutants could not run. The mended bench of commit 2c09939 computes both
bounds from the periods that it runs at (``+period_ns`` and ``+hclk_ns``), by
the derivation in the interface document (Interface of rid, Status snapshot
and CLEAR): 13 to 21 at 1.176 ns and 12 to 21 at 1.052 ns, and with it every
item of the grade passed (run 34). ``make busy-range`` computes the same
bounds outside the bench and sweeps the clock phase at 1.176, 1.052, 0.95 and
1.40 ns, where the measured extremes must equal them. Sign-off does not let
the lock item stand open, so from run 37 to run 38 ``tb/`` held the locked
bench with the constants (commit 3b9a80d), and the grade's ``test=regs``,
coverage, mutants and the fault ``ack_sync_extra_stage`` stood in
``tb/pending``. The lock now holds the mended bench, the project took it
(commit 0c290db), every item of the grade passed (run 38) and the list of
open items is empty.

This bench checks in every run that ``pwr_req`` stays low for 1,024
``clk_core`` cycles after each fall and after each core reset, so the grade's
holdoff is checked at 1.052 ns. The power-sequencing testbench takes the
``clk_core`` period from the design file, so it runs the grade's netlist at
1.052 ns.

Low-power derivative rid_lp
---------------------------

``rid_lp`` is the 8-column block with the function of release 1.3 of ``rid``
(LOST in ``rpt_data[47]``, ID 0x5249_4402), bit for bit at the ports, at
850 MHz, with its SRAMs and idle registers clock-gated. It meets every target
of ``rid`` as it stands, and its power at the peak interval of the sustained
run, as sign-off counts it with the SRAM estimates of the specification, is
to be at most 33 mW against 51.59 mW for release 1.2. It keeps every name of
``rid`` below its top but the gates that it adds. Its level, layout cell and
views are named ``rid_lp``; it builds in ``build/rid_lp/`` from its design file
(``designs/rid_lp.json``, ``make DESIGN=rid_lp``) and is signed off by
``signoff/rid_lp.toml`` under the specification's limits of the derivative
(``signoff/rid_lp.limits.toml``), which hold the power goal and the interval.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The power table (``make power-table``, ``scripts/power_table.py``) splits
sign-off's power at the peak interval by class and unit, lists the registers
whose output never changes in the interval, and gives the energy of one whole
steady-state window from a simulation of the same final netlist. For release
1.2 (run 29's layout, read from the release run of run 39) it gives:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Class
     - Cells
     - mW
   * - SRAM abstracts
     - 8
     - 19.455
   * - SRAM estimates (1.0 and 0.7 mW)
     - 8
     - 6.800
   * - flops
     - 10,057
     - 13.291
   * - clock buffers, inverters and gates
     - 282
     - 4.896
   * - other logic
     - 129,233
     - 7.153
   * - total
     -
     - 51.593

The abstracts charge 1.345 pJ on every edge of a macro's clock pin whether the
macro is enabled or not, so each draws about 2.42 mW. 4,399 flops (44%)
never change their output in the interval and draw 4.32 mW: the report FIFO
(512 flops, 0.55 mW), the two configuration banks and the W shadow (320 each,
0.34 mW each), the seed copies, the staged seeds and W words, the status
snapshot, the ingest write path, the detector's threshold and window
pipelines, and 277 of the correlator's 1,088 result flops and 139 of its
1,664 accumulator flops. One window of 65,536 cycles takes 3,727 nJ
(48.36 mW on average), 524 nJ of it the SRAM estimates.

The changes
~~~~~~~~~~~

* Each SRAM wrapper gates its macro's clock with an ``ICGx5_ASAP7_75t_SL``
  enabled by the macro's chip enable, which is raised only for the macro that
  the access addresses (``lp/sram_clock_gate.patch``). The gate's test enable
  is ``scan_en``, and in test mode the chip enable is low. The macro then
  sees an edge only in a cycle that reads or writes it.
* Synthesis turns the existing load enables into clock gates
  (``ICGx2_ASAP7_75t_SL``): four bits or more that share an enable get a
  gate, and no gate takes more than 32 bits. Its first run gated 5,663 of
  the 10,016 registers behind 236 gates, each in its registers' module. The
  layout connects their test enables to ``scan_en``. The RTL's registers are
  those of release 1.3, which the project's own proof (``make lp-proof``)
  shows register by register.
* Every other register sits behind a gate of the same cell that stays open:
  its enable is ``scan_en`` or its inverse and its test enable ``scan_en``,
  so it passes every edge in every mode. The layout's timer, whose
  constraints leave ``scan_en`` free, sees no constant on it, and sign-off
  sees a constant 1 in every mode. With the inverse alone the enable was a
  constant 0 in ``shift``, where sign-off's timer then stopped the clock at
  the gate (run 43).

Nothing else changes: no voltage, no power switch, no change of
threshold-voltage rules, and the grid and bump rules of ``rid``.

Outline
~~~~~~~

``flow/floorplan.py`` derives the outline from the derivative's own
synthesized netlist by ``rid``'s rule, with one change: the clock tree takes
10.6% of the logic area instead of 2%. The gated tree adds a gate or a gate
copy for every ten registers or so, and stem and branch buffers above them,
and hold repair adds buffers behind the gates. In the passes of run 42 these
took 10.6% to 11.0% of the logic area. The first pass, on the outline of the
2% share (204.876 x 146.34 um), reached 56.1% utilization after routing
against 54% +- 0.5%, and a share of 8.2% left 54.56%.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Item
     - Area
   * - standard cells, synthesized (36,644 cells, 10,016 flops)
     - 5,925.1 um2
   * - scan flops, 0.0729 um2 more for each flop
     - 730.2 um2
   * - repair (5%) and clock tree (10.6%) of the cells with scan
     - 1,038.2 um2
   * - tap and end cells, estimated
     - 162.0 um2
   * - eight SRAMs
     - 8,426.9 um2
   * - core at 54%
     - 30,152.5 um2

That core needs 544 rows, a whole number of pairs, and gives a core of
206.496 x 146.88 um in a die of 208.656 x 149.04 um (31,098.1 um2),
1.400:1: the outline of ``rid``. The routed layout reached 53.70% (run 42) and 53.78% (run 44).
The limits hold no goal on the die area yet; this figure is to join them.

Clock tree of rid_lp
~~~~~~~~~~~~~~~~~~~~

The trunk, the switched domain's gate, the seven taps and the match of the two
branches are those of ``rid``. Below the taps the clock hook
(``flow/gated_tree.tcl``) builds the tree by structure instead of the tree
builder, and every gate is found by query:

#. Each SRAM gate is placed beside its macro's clock pin.
#. The registers without a gate are split by unit and place into groups of
   up to 32 behind gates that stay open.
#. Each gate's registers are split by place into groups of at most 16 within
   30 um of width and height together; the first keeps the gate and each
   other gets a copy of it with the same enables. Each gate stands at the
   centre of its group and is sized for it (``ICGx2`` up to 4 registers,
   ``ICGx3`` up to 8, ``ICGx4`` up to 12, ``ICGx5`` above). Run 42 had 1,057
   register gates after 626 copies.
#. Each tap drives its gates through stems (``BUFx12f``, each at the centre
   of up to six branches) and branches (``BUFx8``, or ``BUFx12f`` above six
   gates, each at the centre of up to 12 gates). Each SRAM gate has a branch
   of its own.

Every register then sits the same stages below its tap: a stem, a branch and
a gate; an SRAM's clock pin sits below a stem, its branch and its gate. The
tree builder builds ``hclk`` alone. It had given groups of the same size one
to four levels when it built the gated nets, and 131 ps of skew. Run 42's
latest SRAM clock pin at SS:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Arrival at its input
     - Stage delay
   * - root and two trunk buffers
     - 5.5 ps
     - 78.4 ps
   * - the switched domain's gate and its buffer
     - 83.9 ps
     - 84.0 ps
   * - tap (``BUFx16f``)
     - 167.9 ps
     - 36.4 ps
   * - stem (``BUFx12f``)
     - 204.3 ps
     - 28.5 ps
   * - branch (``BUFx8``)
     - 232.8 ps
     - 25.3 ps
   * - SRAM gate (``ICGx5``) and its wire to the pin
     - 258.1 ps
     - 42.0 ps
   * - macro clock pin
     - 300.1 ps
     -

For a register the gate takes about 35 ps instead of the SRAM gate's 42 ps.
The latest register (305.4 ps) lies in the report FIFO of the east strip,
and the earliest (260.6 ps) behind a correlator gate copy that drives one
register. Over every ``clk_core`` sink the insertion delay was 305.4 ps and
the skew 62.2 ps at SS, and 207.2 ps and 47.7 ps at FF (run 42, pass G). With the open gates'
enable of run 44 the figures are 304.9 ps and 59.4 ps at SS, 207.5 ps and 45.7 ps at FF.

Power of rid_lp
~~~~~~~~~~~~~~~

Run 44 signed off 32.672 mW at the peak interval, the SRAM estimates of 6.8 mW included: 3.782 mW of SRAM
abstracts, 9.559 mW of flops, 3.270 mW of gates, 2.594 mW of clock buffers and 6.667 mW of other logic. The
macros' saving (15.67 mW) counts in the abstracts' model, which charges a disabled edge at the full access
energy, and is smaller with real memories; the registers and the tree save 2.75 mW. A first tree with a leaf
buffer below every gate drew 4.29 mW in those buffers and took the peak to 34.82 mW (run 42, pass B), which is
why the gates drive their registers directly. One window takes 2,262.2 nJ against 3,726.9 nJ for release 1.2.

Verification
------------

The specification and a bit-exact Python model (``model/``) define the
expected behaviour. The model writes the test cases into ``tests/cases``, and
the self-checking testbench reads them and checks every report word for word. The
testbench is written from this specification and the interface document, not
from the RTL. The design review (Design review of rid) lists the failing cases
found in the plan and the test or run that covers each one.

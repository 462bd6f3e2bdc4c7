Interface of rid
================

``rid`` looks for remote interference in the uplink of one sector. It captures
512-sample observation windows from four receive ports, correlates every window
against eight candidate Gold sequences at 256 lags, and keeps a CUSUM statistic
for each of the 2,048 hypotheses. When a statistic crosses its threshold, the
block sends a 64-bit report. You configure it over AHB-Lite, feed it samples on
one valid/ready port and take reports from another.

The compute and its SRAMs run on VDD_RIM, which the board switches at the
block's request. The registers, the configuration, the report queue and the
power sequencer run on VDD_AO, so they keep working while VDD_RIM is off.

The arithmetic and the schedule are specified in the plan (Plan of rid). This
document covers what you see at the ports and registers of release 1.3 of
``rid``. Where an earlier release of ``rid``, or a release of ``rid16``,
differs, the section Releases says how.

Ports
-----

A budget is the delay outside the block, counted from the mean arrival of the
clock at the block's registers. Input budgets have a minimum of 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - In reset and while VDD_RIM is off
   * - ``clk_core``
     - in
     - 1
     - 1.176 ns
     -
     - must run during ``rst_core_n``, and continuously while it is released
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     -
     - active low, see Resets
   * - ``hclk``
     - in
     - 1
     - 2.5 ns
     -
     - must run during ``hresetn``, and continuously while it is released
   * - ``hresetn``
     - in
     - 1
     - hclk
     - 1,000 ps input
     - active low, see Resets
   * - ``smp_valid``
     - in
     - 1
     - clk_core
     - 500 ps input
     - ignored
   * - ``smp_data``
     - in
     - 128
     - clk_core
     - 500 ps input
     - ignored
   * - ``smp_strobe``
     - in
     - 1
     - clk_core
     - 500 ps input
     - ignored
   * - ``smp_ready``
     - out
     - 1
     - clk_core
     - 500 ps output
     - low
   * - ``rpt_valid``
     - out
     - 1
     - clk_core
     - 470 ps output
     - low in core reset, otherwise high while reports are queued
   * - ``rpt_data``
     - out
     - 64
     - clk_core
     - 470 ps output
     - zero while ``rpt_valid`` is low
   * - ``rpt_ready``
     - in
     - 1
     - clk_core
     - 470 ps input
     - ignored while ``rpt_valid`` is low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - hclk
     - 1,000 ps input
     - ignored in hclk reset
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - 1,000 ps output
     - high
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - 1,000 ps output
     - zero
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 1,000 ps output
     - low (OKAY)
   * - ``pwr_req``
     - out
     - 1
     - clk_core
     - 500 ps output
     - low in core reset while ``test_mode`` is 0, otherwise as in Power
       states
   * - ``pwr_ack``
     - in
     - 1
     - asynchronous
     -
     - see Power handshake
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - must be 0 in functional use, and both resets must follow a scan test
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     -
     - must be 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - shift clocks
     - 2,500 ps input in shift
     - ignored in functional use
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - 2,500 ps output in shift
     - not defined in functional use

``clk_core`` runs at 850 MHz and ``hclk`` at 400 MHz. The two are asynchronous.
In the speed grade ``rid_950mhz``, ``clk_core`` runs at 950 MHz (1.052 ns),
and the rest of the table holds as it stands.
Bits 0 to 6 of the scan ports shift on ``clk_core`` and bit 7 on ``hclk``, so
their budgets count from that clock. The scan chains are described in the
integration notes (Integration notes for
rid, Test mode and scan).

Samples
-------

A sample is one 128-bit word that holds one complex value for each of the four
receive ports. Both parts are 16-bit two's complement.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``smp_data``
     - Content
   * - ``[32p+15:32p]``
     - I of receive port p (p = 0 to 3)
   * - ``[32p+31:32p+16]``
     - Q of receive port p

A transfer takes place on a rising edge of ``clk_core`` at which ``smp_valid``
and ``smp_ready`` are both high. ``smp_strobe`` is read only on a transfer, and
marks the sample of that transfer as the first of a slot.

``smp_ready`` rises once VDD_RIM is up and the switched domain has cleared its
state after power-up, and it then stays high until the next power-down or core
reset. The block never stalls the stream while it runs. Samples outside a
capture are accepted and dropped.

The block has two window buffers, numbered 0 and 1. A strobe starts a capture
when no capture is in progress and a buffer is free. The capture takes the
lowest-numbered free buffer, and the marked sample becomes sample 0 of the
window. The next 511 transfers complete the window, and the buffer is then
full. Full buffers are processed in the order in which they were filled, and a
buffer becomes free again when the last pass over its window has read it.

A strobe that finds a capture in progress or no free buffer is a missed slot.
It is counted in MISSED, and a capture in progress carries on. A strobe on the
last sample of a window (sample 511) is also a missed slot. The earliest
transfer that can start the next capture is the one after sample 511.

The window buffers take one window every window time (Plan of rid,
Schedule and throughput), which is 65,536 ``clk_core`` cycles (77.1 us, or
68.9 us in ``rid_950mhz``) at the 8 columns built. Slot strobes that arrive
more often than that will, after the second buffer has filled, find no free
buffer.

Reports
-------

A report is one 64-bit word.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of ``rpt_data``
     - Content
   * - ``[63:48]``
     - window index
   * - ``[47]``
     - LOST in releases 1.2 and 1.3 of ``rid``, zero in earlier releases
       and in ``rid16``
   * - ``[46:43]``
     - zero
   * - ``[42:40]``
     - sequence q (0 to 7)
   * - ``[39:32]``
     - lag l (0 to 255)
   * - ``[31:0]``
     - CUSUM value S that reached THRESH

The window index counts the windows started since the switched domain was last
reset, modulo 2^16. The first window after every power-up has index 0. Within
a window, reports leave in ascending order of pass, then sequence, then lag
within the pass (the plan gives the pass order).

A transfer takes place on a rising edge of ``clk_core`` at which ``rpt_valid``
and ``rpt_ready`` are both high. ``rpt_valid`` is high whenever the report
FIFO holds a report, and ``rpt_data`` then shows the oldest one until it is
taken. ``rpt_data`` is zero while ``rpt_valid`` is low.

The FIFO holds 8 reports in the always-on domain. A report that finds it full
is dropped and counted in DROPPED. Queued reports survive a power-down of
VDD_RIM and an hclk reset. A core reset empties the FIFO.

LOST tells you that reports were dropped behind the report that carries it.
It is a flag on ``clk_core`` in the always-on domain. Every report leaves the
detector with bit 47 at zero, and the flag shows as bit 47 of the report at
the head of the FIFO only, so ``rpt_data`` stays zero while ``rpt_valid`` is
low. The flag follows these rules at each rising edge of ``clk_core``:

* A core reset clears it. This wins over a drop at the same edge.
* Otherwise a drop sets it, also at an edge where a report is transferred.
  The report that takes the head at that edge then carries LOST.
* Otherwise the transfer of the head report clears it.
* A power-down and power-up of VDD_RIM, an hclk reset and a write to CLEAR
  leave it as it is.

Reports are dropped only while the FIFO is full, so the report that carries
LOST was queued ahead of every lost report, and every lost report came after
the last report that the FIFO held at its drop. One LOST can stand for any
number of drops until its report is transferred.

DROPPED counts every drop since the last CLEAR or core reset and saturates at
2^32 - 1. A drop shows in it once a status snapshot taken after the drop has
completed (see Status snapshot and CLEAR). To count the reports of one gap, read DROPPED
before and after the gap, with no CLEAR between the reads, and take the
difference. A CLEAR while LOST is set makes DROPPED read 0 with LOST still
set, and drops after the CLEAR count from 0. Without a CLEAR, a second
overflow adds to the count of the first. After an hclk reset DROPPED reads 0
until the first snapshot has completed, and then the count again, so take no
difference across an hclk reset with a read in between.

Scan shift loads the FIFO and can set LOST, so a core reset must follow every
use of ``test_mode`` before you take reports, as it must for the FIFO.

A report reaches the FIFO 3 ``clk_core`` cycles after the detector makes it.
It is written only if the sequencer is still in RUN and the synchronized
``pwr_ack`` is still high in the cycle before the edge that loads the report
into the FIFO. Otherwise the report is discarded and not counted, because the
clamps may have closed on it part way.

AHB-Lite
--------

The register slave follows AMBA 3 AHB-Lite with zero wait states. A transfer
is taken in its address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are all high, so NONSEQ and SEQ are handled alike. IDLE and BUSY
get an OKAY response with no wait state. Write data is taken from the data
phase, and read data is driven in the data phase. ``ahb_hrdata`` is 0 in
every other cycle, and in both cycles of an ERROR response. A read that
follows a write to the same register at once returns the new value.

Only word transfers are supported. These get a two-cycle ERROR response and
change nothing:

* a transfer with ``ahb_hsize`` other than 3'b010 (word)
* a transfer with ``ahb_haddr[1:0]`` other than 0
* a transfer to an offset that is not in the register map
* a write to a staging register or to COMMIT while STATUS.COMMIT_BUSY is 1

In the first cycle of an ERROR response ``ahb_hreadyout`` is low and
``ahb_hresp`` is high. In the second both are high. Every other transfer
completes in its first data phase cycle with OKAY.

A write to a read-only register is ignored with OKAY. A read of a write-only
register returns 0. Unused bits read 0 and ignore writes.

Registers
---------

Offsets are from the block's base address. Reset values are those after
``hresetn``.

.. list-table::
   :header-rows: 1
   :widths: 11 12 14 15 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5249_4402 in releases 1.2 and 1.3 of ``rid`` (see Releases)
     - [31:8] block code 0x524944, [7:0] revision of the logic
   * - 0x004
     - CONFIG
     - RO
     - 0x0000_3808
     - [7:0] COLUMNS (8 as built), [11:8] sequences (8), [15:12] log2 of
       the report FIFO depth (3)
   * - 0x008
     - CTRL
     - RW
     - 0
     - [0] ENABLE
   * - 0x00C
     - COMMIT
     - WO
     - 0
     - [0] a write of 1 commits the staging registers
   * - 0x010
     - CLEAR
     - WO
     - 0
     - [0] a write of 1 clears WINDOWS, MISSED, DROPPED and PWR_ERROR
   * - 0x014
     - STATUS
     - RO
     - 0
     - [0] COMMIT_BUSY, [1] CLEAR_BUSY, [2] CORE_RESET, [3] CFG_VALID,
       [6:4] PWR_STATE, [7] PWR_ERROR, [8] RIM_READY
   * - 0x018
     - WINDOWS
     - RO
     - 0
     - [31:0] windows completed
   * - 0x01C
     - MISSED
     - RO
     - 0
     - [31:0] missed slots
   * - 0x020
     - DROPPED
     - RO
     - 0
     - [31:0] reports dropped at a full FIFO (see Reports)
   * - 0x024
     - DRIFT
     - RW, staging
     - 0
     - [31:0] unsigned drift subtracted from every statistic
   * - 0x028
     - THRESH
     - RW, staging
     - 0
     - [31:0] unsigned report threshold
   * - 0x040 + 4q
     - SEEDq (q = 0 to 7)
     - RW, staging
     - 0
     - [9:0] seed of generator A, [25:16] seed of generator B
   * - 0x080
     - W00
     - RW, staging
     - 0
     - [15:0] w00
   * - 0x084
     - W11
     - RW, staging
     - 0
     - [15:0] w11
   * - 0x088
     - W22
     - RW, staging
     - 0
     - [15:0] w22
   * - 0x08C
     - W33
     - RW, staging
     - 0
     - [15:0] w33
   * - 0x090
     - W01
     - RW, staging
     - 0
     - [15:0] real part, [31:16] imaginary part of w01
   * - 0x094
     - W02
     - RW, staging
     - 0
     - as W01, for w02
   * - 0x098
     - W03
     - RW, staging
     - 0
     - as W01, for w03
   * - 0x09C
     - W12
     - RW, staging
     - 0
     - as W01, for w12
   * - 0x0A0
     - W13
     - RW, staging
     - 0
     - as W01, for w13
   * - 0x0A4
     - W23
     - RW, staging
     - 0
     - as W01, for w23

Every offset from 0x000 to 0xFFC that the table does not list is unmapped.
The W entries are 16-bit two's complement, and the plan defines how they form
the matrix. A seed of all zeros locks its generator at zero, so you should
write non-zero seeds for both generators of every candidate.

STATUS.COMMIT_BUSY, CLEAR_BUSY and CORE_RESET are live hclk views. CORE_RESET
is 1 while the core side is in reset. The other STATUS fields and the three
counters come from the status snapshot described below. They read 0 while
CORE_RESET is 1, and after CORE_RESET falls until a snapshot taken after the
reset has completed. The counters are 32-bit
and saturate at 2^32 - 1. A core reset and CLEAR set them to 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - STATUS field
     - Meaning
   * - CFG_VALID
     - the core holds a completed commit (see Configuration)
   * - PWR_STATE
     - the sequencer's state, coded as in the power states table
   * - PWR_ERROR
     - sticky, set when ``pwr_ack`` fell in RESET or RUN, cleared by CLEAR
       and by a core reset (a new error in the cycle of a clear wins)
   * - RIM_READY
     - the switched domain runs and has cleared its state, so ``smp_ready``
       is high

Configuration
-------------

The configuration of a window is its eight seeds, W, DRIFT and THRESH. You
write these staging registers and then write 1 to COMMIT. The COMMIT starts a
handshake to the ``clk_core`` side, which copies all staging registers into
its shadow in one cycle, sets CFG_VALID and acknowledges. STATUS.COMMIT_BUSY
is 1 from the COMMIT write until the handshake has completed. While it is 1,
a write to a staging register or to COMMIT gets an ERROR response and changes
nothing. Poll COMMIT_BUSY before you write the next configuration. The copy
does not wait for a window.

Reading a staging register returns what you wrote, not what the core uses.
CFG_VALID tells you whether the core holds a committed copy.

Each window keeps its own copy. A window takes the shadow as it stands in its
``win_start`` cycle (Plan of rid, Schedule and throughput) into its seeds, W,
DRIFT and THRESH, and uses that copy to its end. A copy into the shadow
made in that cycle therefore applies from the next window. A COMMIT during a
window takes effect at the next window. After several COMMITs during one
window, the next window uses the last copy made before its ``win_start``
cycle. While the domain is off or idle, a COMMIT takes effect at once,
because the next window takes the shadow when it starts.

CFG_VALID is set by a completed copy and cleared by a core reset and by an
hclk reset. The domain is not powered up while CFG_VALID is 0, so after either
reset you must write COMMIT again before the domain starts, even if the
staging registers still read correctly. After an hclk reset, CFG_VALID stays 0
until a COMMIT written after that reset has completed.

Power states
------------

The power sequencer runs on ``clk_core`` in the always-on domain. CTRL.ENABLE
and ``pwr_ack`` reach it through two-flop synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 14 8 9 12 57

   * - State
     - Code
     - pwr_req
     - Clamps
     - Switched domain
   * - OFF
     - 0
     - 0
     - closed
     - in reset, clock stopped
   * - WAIT_ON
     - 1
     - 1
     - closed
     - in reset, clock stopped
   * - RESET
     - 2
     - 1
     - open after 8 cycles
     - in reset for 16 cycles, clock running
   * - RUN
     - 3
     - 1
     - open
     - running
   * - WAIT_OFF
     - 4
     - 0
     - closed
     - in reset, clock stopped after 4 cycles, or not started after WAIT_ON

The transitions are:

* OFF to WAIT_ON when ENABLE is 1, CFG_VALID is 1, the synchronized
  ``pwr_ack`` is low and the holdoff has expired.
* WAIT_ON to RESET when the synchronized ``pwr_ack`` rises.
* RESET to RUN after 16 cycles. The clamps open after 8 of them, while the
  reset is still asserted.
* WAIT_ON, RESET or RUN to WAIT_OFF when ENABLE falls.
* RESET or RUN to WAIT_OFF when the synchronized ``pwr_ack`` falls, which also
  sets PWR_ERROR.
* WAIT_OFF to OFF when the synchronized ``pwr_ack`` is low and the switched
  clock has stopped. After a request withdrawn in WAIT_ON the switched clock
  never ran, so WAIT_OFF goes to OFF at the next edge at which the
  synchronized ``pwr_ack`` is low, and PWR_STATE can read OFF while a late
  ``pwr_ack`` is still high.

On entry to WAIT_OFF the clamps close at once, the switched domain's reset is
asserted and ``pwr_req`` falls. After a fall of ``pwr_ack`` in RESET or RUN,
``pwr_req`` falls at the third ``clk_core`` edge, two for the synchronizer and
one for the entry to WAIT_OFF. The window in flight is abandoned, and its
partial results are lost with the CUSUM states. Reports already queued stay in
the FIFO.

After each power-up the switched domain zeroes all CUSUM states and marks both
buffers free before ``smp_ready`` rises. The plan gives the number of cycles.

Power handshake
---------------

``pwr_req`` and ``pwr_ack`` form a four-phase handshake with the board.
``pwr_req`` asks for VDD_RIM, and ``pwr_ack`` reports that the rail is within
its specified range. The board must keep to these rules:

* Raise ``pwr_ack`` only while ``pwr_req`` is high, once VDD_RIM is good.
* Keep VDD_RIM good and ``pwr_ack`` high until ``pwr_req`` falls, unless the
  rail is dropped as below.
* Lower ``pwr_ack`` after ``pwr_req`` falls, and only then switch the rail off.
* To drop the rail without a request, lower ``pwr_ack`` first, while the rail
  is still good.
* Hold ``pwr_ack`` at each level for at least two ``clk_core`` cycles, so that
  its two-flop synchronizer sees every change.

After every fall of ``pwr_req``, including one caused by a core reset,
``pwr_req`` stays low for at least 1,024 ``clk_core`` cycles (1.2 us) and
until the synchronized ``pwr_ack`` is low. The board must notice a fall within
that time. The holdoff also runs from the end of every core reset. In
``rid_950mhz`` the 1,024 cycles last 1.077 us.

A request can be withdrawn before it is acknowledged, when ENABLE is cleared
in WAIT_ON. ``pwr_req`` can then fall after a single ``clk_core`` cycle.
If the board acknowledges it late, the sequencer waits for ``pwr_ack`` to fall
again before it makes a new request.

A low ``pwr_ack`` closes the clamps through one gate, without waiting for its
synchronizer, so a rail that the board drops without warning is isolated at
once. The sequencer then follows through WAIT_OFF as above and sets PWR_ERROR.

Resets
------

Both resets are active low. Either can be asserted alone while the other
domain keeps running. Count the ``clk_core`` rising edges at which
``rst_core_n`` is low, the first being the first edge after the fall (a fall
inside the synchronizer's setup window can add one edge). The synchronized
core reset rises after the third such edge. From that cycle on, the clamps are
closed and the switched domain's reset is asserted, with its clock running for
as long as the core reset lasts. The core side's registers take their reset
values at the fourth edge. Counted in the same way from the rise of
``rst_core_n``, the synchronized core reset falls after the third edge and the
core side's registers leave reset at the fourth. STATUS.CORE_RESET changes at
the second ``hclk`` edge after the synchronized core reset changes, or at the
third when that change meets the synchronizer's setup window. A read whose
address phase ends at a later edge shows it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - In a core reset
   * - ``smp_ready``
     - low from just after the third edge, so no sample is taken at the fourth
       edge or later. It stays low after the reset until the switched domain
       runs again.
   * - ``rpt_valid``
     - low from just after the fourth edge, until a report is queued after
       the reset
   * - ``pwr_req``
     - low from just after the fourth edge while ``test_mode`` is 0, then for
       the holdoff below
   * - AHB-Lite
     - keeps working, with STATUS.CORE_RESET at 1

These cycles hold from any start state, so they also hold for the first core
reset after power-on.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - Assertion and release are both synchronized to ``clk_core``. The
       sequencer goes to OFF at once, so ``pwr_req`` falls and the clamps
       close. The report FIFO is emptied and LOST cleared, the shadow, the
       window copies and CFG_VALID are cleared, and the counters and
       PWR_ERROR are set to 0.
       The hclk side sees STATUS.CORE_RESET rise and clears CTRL.ENABLE. The
       AHB-Lite slave keeps working.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - Released synchronously to ``hclk`` by the bus system. Every hclk
       register takes its reset value (CTRL, the staging registers and the
       snapshot copies). The core side sees ENABLE fall, so a running
       domain powers down, and CFG_VALID is cleared. Queued reports, LOST,
       the counters and the shadow stay as they are.

The lengths cover the synchronizers, the registered copies of each reset and
the indication to the other clock. Sixteen ``clk_core`` cycles are 18.8 ns,
which lets the hclk side see the core reset through its two-flop synchronizer.
Four ``hclk`` cycles are 10 ns, about eight ``clk_core`` cycles, which lets the
core side do the same for ``hresetn``.

A handshake broken by a reset can repeat a commit but never invents one. A
COMMIT whose COMMIT_BUSY still reads 1 in the last cycle before
STATUS.CORE_RESET reads 1 completes after the reset ends, and COMMIT_BUSY
stays 1 until then. COMMIT_BUSY never falls in a read that shows CORE_RESET.
A core reset can reach the core side's registers in the last cycles before
COMMIT_BUSY falls, before CORE_RESET can show it. It then clears that
completed commit like any later reset, so CFG_VALID reads 0 once CORE_RESET
has read 1, until a later COMMIT completes. A CLEAR cut by ``hresetn`` may or
may not clear the counters.

Status snapshot and CLEAR
-------------------------

The hclk side requests status snapshots continuously, one handshake after the
other. The core side captures WINDOWS, MISSED, DROPPED, PWR_STATE, CFG_VALID,
PWR_ERROR and RIM_READY together, and the hclk side copies them in one cycle.
A read returns the last complete snapshot, never a mix of two. An event shows
in a read once the next snapshot after it has completed. A change of
PWR_STATE, CFG_VALID, PWR_ERROR or RIM_READY shows in every read whose address
phase ends 27.5 ns (11 ``hclk`` cycles) or more after it, with either
``clk_core`` period. A counted event takes one ``clk_core`` cycle more,
because it is registered once before its counter moves. Counted from the
``clk_core`` edge that ends the event's cycle, its limit is 28.676 ns in
``rid`` and 28.552 ns in ``rid_950mhz``. The longest wait comes when the
change falls on the edge at which the core side captures a snapshot.
In the terms of Busy time below, that edge lies *φ* + 2\ *C* after the
snapshot's request rose, the next request rises two legs after that one, and
its snapshot is copied one leg later. Three legs of at most 4 ``hclk`` cycles,
less *φ* + 2\ *C*, which is at least one ``hclk`` cycle in a leg of 4, give
11 ``hclk`` cycles.

A write of 1 to CLEAR starts its own handshake, shown by STATUS.CLEAR_BUSY.
The core side clears WINDOWS, MISSED, DROPPED and PWR_ERROR in one cycle.
CLEAR does not touch CUSUM states, windows in flight, the report FIFO or
LOST.

COMMIT_BUSY and CLEAR_BUSY fall only when a snapshot taken after the core has
acted has reached the hclk side. A read after the busy bit has fallen therefore
shows CFG_VALID set or the counters cleared. How long a busy bit stays 1
follows from the two clock periods, as derived below. At the nominal clocks it
is 13 to 21 ``hclk`` cycles, and with ``clk_core`` at 950 MHz, as in the speed
grade ``rid_950mhz``, 12 to 21. It is longer while the core side is in reset.

Busy time
~~~~~~~~~

A cycle counts when a read of STATUS whose address phase falls in it returns
the bit at 1, starting with the read in the data phase of the write. The read
data are registered from the handshake's next state, so the busy time *N* is
the number of ``hclk`` cycles from the edge that ends the write's data phase
to the edge at which the handshake is idle again.

Write *H* and *C* for the ``hclk`` and ``clk_core`` periods, with *C* < *H*.
Every step happens at a rising edge, and a flop that samples a signal on the
edge at which it changes sees the old value.

Every handshake on this path is a four-phase request and acknowledge, and each
direction of one (a leg) passes the same stages. A flop on the ``hclk`` side
changes at an ``hclk`` edge. The first ``clk_core`` edge after it, *φ* later
with 0 < *φ* ≤ *C*, loads the first stage of the core side's two-stage
synchronizer. The second stage and the core side's acknowledge (or snapshot)
flop follow at the next two ``clk_core`` edges, *φ* + 2\ *C* after the start.
The first ``hclk`` edge after that loads the first stage of the ``hclk`` side's
two-stage synchronizer, the second stage follows, and the state machine acts
at the next edge. A leg therefore takes

.. math::

   L(\varphi) = 3 + \left\lfloor \frac{\varphi + 2C}{H} \right\rfloor

``hclk`` cycles, and a leg that starts where it ends sees the phase
(*φ* − *L*\ *H*) mod *C*, taken in (0, *C*]. Because *C* < *H*, *L* takes one
of two neighbouring values, so a leg that starts one ``hclk`` cycle later
never ends earlier. Write *f*\ (*t*) for the edge at which a leg that starts at
edge *t* ends.

The write's data phase ends at edge *t*\ :sub:`0`, where the request rises.
The acknowledge comes back over one leg, and the request falls at
*t*\ :sub:`1` = *f*\ (*t*\ :sub:`0`). The acknowledge falls over a second leg,
and from *t*\ :sub:`2` = *f*\ (*t*\ :sub:`1`) the handshake waits for the
first snapshot request that rises at *t*\ :sub:`2` + 1 or later, at edge *S*.
That snapshot reaches the ``hclk`` side one leg later, at *f*\ (*S*), where
the handshake checks it, and the bit falls one edge after that:

.. math::

   N = f(S) + 1 - t_0

The ``hclk`` side raises the snapshot request again as soon as the previous
acknowledge has fallen, so the snapshot loop is a chain of the same legs, and a
rise at *r* is followed by the next at *f*\ (*f*\ (*r*)). Since *f* never
decreases, the request's chain and the loop's never overtake each other.

The longest time comes when the request rises on the same edge as a snapshot
request. Both chains then move in step, the loop rises again exactly at
*t*\ :sub:`2`, one cycle before it could be marked, and the marked rise is a
whole round later. That is five legs in a row, and no start gives more:

.. math::

   N_{max} = 1 + \max_{\varphi} \left( f^5(t_0) - t_0 \right)

The shortest time comes when the request rises as late as possible before a
snapshot rise *w*, while its wait still begins before the loop's next rise
*f*\ :sup:`2`\ (*w*), which it then marks. The loop reaches *w* by a round from
an earlier rise *v*, so *w* = *f*\ :sup:`2`\ (*v*), and this rules out some
phases at *w*:

.. math::

   N_{min} = 1 + \min_{\varphi} \left( f^3(w) - t^* \right), \quad
   w = f^2(v), \quad t^* = \max \{ t < w : f^2(t) < f^2(w) \}

Each extreme is taken over the ``clk_core`` phase *φ* at one edge
(*t*\ :sub:`0` or *v*), since every later phase follows from it. With the
periods in whole picoseconds the legs change only at whole-picosecond phases,
so evaluating each open interval once, at the half-picosecond phases, gives
the exact extremes. The mended testbench of commit 2c09939 computes both
bounds this way from the periods it runs at, and the lock holds it.
``scripts/busy_bounds.py`` computes the bounds for ``make busy-range``, which sweeps the phase and requires the measured extremes
to equal the bounds. The figures below at an ``hclk`` period of 2.5 ns are
derived and, in run 34, measured over 200 phases of 64 writes each:

.. list-table::
   :header-rows: 1

   * - ``clk_core`` period
     - Shortest
     - Longest
   * - 1.176 ns (850 MHz, ``rid``)
     - 13
     - 21
   * - 1.052 ns (950 MHz, ``rid_950mhz``)
     - 12
     - 21
   * - 0.95 ns
     - 11
     - 18
   * - 1.40 ns
     - 14
     - 21

Note that the two bounds do not move together with the period. At 0.95 ns no
two legs in a row can take the longer time, so the longest falls to 18 cycles.

The bounds also hold from the first write after ``hresetn`` rises, because the
loop then starts at an ``hclk`` edge like any leg. This follows from the
derivation and is not swept. After a core reset, ``make busy-range`` also
writes 0 to 13 ``hclk`` cycles after ``rst_core_n`` rises, which covers the
time in which STATUS.CORE_RESET falls, and every length lies within the
bounds at each of the four periods.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Outcome
   * - COMMIT during a window
     - The window keeps its copy. The new configuration applies from the next
       window.
   * - Second COMMIT while COMMIT_BUSY is 1
     - ERROR response. The pending commit goes on unchanged.
   * - Staging write while COMMIT_BUSY is 1
     - ERROR response. The register keeps its value.
   * - COMMIT completing as a window starts
     - The window takes the shadow as it stands in its ``win_start`` cycle,
       so a copy made in that cycle applies from the next window. Because the
       handshake crosses clocks, software cannot tell which side of a window
       start it lands on. Commit while the domain is off if you need a
       definite first window.
   * - COMMIT while the domain is off, or before ENABLE
     - Takes effect at once. The first window after power-up uses it.
   * - COMMIT during a core reset
     - Completes after the reset ends, or is cleared by it, as given in
       Resets.
   * - CLEAR during a window
     - The counters clear at once. The window goes on, and its completion
       counts in WINDOWS afterwards.
   * - CLEAR in the cycle in which a counter increments
     - The clear wins, and that event is not counted.
   * - CLEAR while CLEAR_BUSY is 1
     - Ignored, with OKAY.
   * - Read of STATUS or a counter during a snapshot
     - Returns the previous complete snapshot.
   * - Strobe during a capture
     - Missed slot, counted. The capture carries on.
   * - Strobe with no free buffer
     - Missed slot, counted. The sample is dropped.
   * - Strobe as a buffer becomes free
     - The buffer of a finishing window is free for a strobe transferred 3
       cycles before the window's last broadcast cycle or later (Plan of rid,
       Schedule and throughput). An earlier strobe finds it taken.
   * - Report with the FIFO full
     - Dropped and counted in DROPPED. Queued reports are kept.
   * - Report reaching a full FIFO in the cycle in which one is taken
     - Dropped and counted, because the FIFO was full at that edge. LOST is
       set and shows on the next report, which takes the head.
   * - Report dropped at the edge at which the core side takes its reset
       values (the fourth edge of a core reset)
     - The reset wins. LOST is clear, the FIFO is empty and the drop is not
       counted.
   * - ``pwr_ack`` falls while the domain is in use
     - Clamps close at once, the window in flight is abandoned, PWR_ERROR is
       set and the domain powers down. Queued reports are kept. WINDOWS or
       MISSED can be off by one if the fall meets one of their events.
   * - Report in flight when ``pwr_ack`` falls
     - Discarded and not counted. No corrupted report reaches the FIFO.
   * - ENABLE cleared and set in consecutive writes
     - The sequencer sees the low, so the domain powers down in full. It
       powers up again after the holdoff and after ``pwr_ack`` has fallen.
   * - ENABLE set and cleared in consecutive writes
     - The request may be raised and withdrawn before the acknowledge. The
       domain stays off, and the holdoff runs from the fall of ``pwr_req``.
   * - ENABLE set while CFG_VALID is 0
     - The domain stays in OFF until a COMMIT completes, then powers up.
   * - Access in the first cycle after ``hresetn`` rises
     - Accepted and completed as in any other cycle.
   * - Access in the first cycle after ``rst_core_n`` rises
     - The AHB-Lite slave was not reset, so it is served as usual. CTRL.ENABLE
       is cleared while STATUS.CORE_RESET is 1, so set it after CORE_RESET
       reads 0.
   * - Sample or report in the first cycle after ``rst_core_n`` rises
     - No transfer. ``smp_ready`` stays low until the domain has powered up,
       and the FIFO is empty.

Properties inside the block
---------------------------

Three properties of the block cannot be seen at its ports in functional use,
but they hold inside it and can be checked there.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Statement
   * - Closed clamps pass 0
     - While the clamps are closed and ``test_mode`` is 0, every output of the
       switched domain reaches the always-on domain as 0, whatever the
       switched domain drives. These are the sample ready, the report push and
       word, the window start, its tag, the engine's window tag, the window
       done and missed slot events, and scan outputs 0 to 5. The clamps are
       closed whenever ``pwr_ack`` is low, during a core reset, and in the
       power states in which the table of Power states shows them closed.
   * - Switched clock in test mode
     - While ``test_mode`` is 1, the switched domain's clock follows every
       ``clk_core`` edge in every power state, also when the sequencer has
       stopped it.
   * - Empty result chain
     - Once the last vector of a pass has left the correlator's result chain,
       every column of the chain holds 0 until the next pass captures its
       results, because the last column takes 0 at every shift.

Releases
--------

The low byte of ID is the revision of the logic, and the upper three bytes
read "RID" in ASCII in every release. Release 1.2 of ``rid`` is the first to
change the revision, and it differs from release 1.1 only in LOST and in
ID. Release 1.3 of ``rid``, release 1.1 of ``rid16`` and release 1.1 of the
speed grade ``rid_950mhz`` differ from the release before them only in a
COMMIT that a core reset overtakes, and keep its ID. In ``rid`` up to 1.2,
``rid16`` 1.0 and ``rid_950mhz`` 1.0 and 1.0.1, a COMMIT whose COMMIT_BUSY
still reads 1 in the last cycle before STATUS.CORE_RESET reads 1 can be lost:
COMMIT_BUSY falls in the read that shows CORE_RESET, with CFG_VALID clear,
and the request is not made again.

.. list-table::
   :header-rows: 1
   :widths: 28 22 18 32

   * - Design and release
     - ID
     - Revision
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
   * - ``rid_950mhz`` 1.0 and 1.0.1
     - 0x5249_4402
     - 0x02
     - LOST
   * - ``rid_950mhz`` 1.1
     - 0x5249_4402
     - 0x02
     - LOST

``rid16`` reads 16 in CONFIG's column field and ``rid`` reads 8, so CONFIG
tells the designs apart and the revision tells LOST and its absence apart.
Releases 1.0 and 1.1 of ``rid`` have the same logic and read the same ID.
``rid_950mhz`` reads as ``rid`` of the same function: neither ID nor CONFIG
tells the grade from ``rid``.

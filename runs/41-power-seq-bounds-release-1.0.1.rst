Run 41: the power-sequencing run with bounded waits, and the release run of rid_950mhz 1.0.1
=============================================================================================

The release run of ``rid_950mhz`` 1.0 (run 39) did not repeat from a clean checkout on another machine. A
fresh clone of commit 46ba28d ran ``make signoff`` for 162 minutes and ended with make status 2: ``rid``,
``rid_eco1`` and ``rid16`` signed off with the release digests, and ``rid_950mhz`` failed its faults check,
because the fault ``smp_ready_unclamped`` stopped at sign-off's time-out of 60 minutes::

  ERROR faults       11 of 12 items passed, 3718 s
          error smp_ready_unclamped: bash had not finished after 60 minutes (patience = 3 triples every time-out)
  SIGNOFF FAIL rid_950mhz (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

That faulted run printed ``4232.5 ns, PWR_STATE 3, STATUS 00000038`` after the second power-up and then nothing
more. In run 39 the same fault ended after 111 s (00:19:21 to 00:21:12 UTC) with ``POWER SEQ FAIL`` and 3,184
unknown values.

Cause
-----

The bench waited for ``smp_ready`` after each power-up with ``wait (smp_ready === 1'b1)``, which has no bound,
and its only stop was a time limit of 200 us of simulated time. The faulted netlist replaces the clamp of
``smp_ready`` by a buffer, so the port shows the switched domain's register directly, and that register is
unknown whenever the domain has been off. A clean run of the grade's routed netlist simulates its 5.6 us in
about 100 s, so 200 us take about 60 minutes: a run whose ``smp_ready`` never rises reaches sign-off's time-out
before the bench's own limit. That is what the machine of the failed run did after the second power-up.

On this machine the fault did not hang. Each of these runs of the faulted grade netlist with the bench of
commit 46ba28d wrote the same log, line for line, and ended with ``POWER SEQ FAIL`` and 3,184 unknown values in
about two minutes: 4 threads with seeds 1, 2 and 3, and seed 1 with 1, 2 and 8 threads. A trace of the
register after the second power-up shows it coming back from unknown through the reset and the sweep::

  mon: 4147.630 ns port x net2666 x QN x IQN x D x rail 1
  mon: 4191.694 ns port x net2666 x QN x IQN x D 0 rail 1
  mon: 4192.746 ns port 0 net2666 0 QN 1 IQN 1 D 0 rail 1
  mon: 4477.838 ns port 0 net2666 0 QN 1 IQN 1 D 1 rail 1
  mon: 4478.890 ns port 1 net2666 1 QN 0 IQN 0 D 1 rail 1

Whether the register comes back depends on the order in which the simulator takes up the events of one time
step: at the rail's return the supply model releases 42,402 forced nets at once, among them the domain's clock
tree and the register's data, and what the register holds after that depends on which of these reach it first.
The runs used four threads, and the simulator keeps the order of events within a time step only as far as it
can on several threads; it makes a run repeat exactly only on one thread with its repeat option. The failed
run's machine is not available here, so the order that it took is not shown; the mechanism above is the
cause that the lines allow, and the hang itself is fully explained by the unbounded wait.

Fix
---

The fix is in the check alone; the design and the fault are unchanged.

* Every wait of the bench ends after a bounded number of cycles with a message that names its phase:
  ``smp_ready`` high within 2,000 ``clk_core`` cycles of a power-up, the rail down within 2,000 cycles, the
  commit within 200 status reads, and each AHB-Lite transfer within 64 wait states. The polls of
  ``PWR_STATE``, of the reports and of DROPPED already had bounds.
* The first unknown value on an always-on output or a register read ends the run with ``POWER SEQ FAIL``.
* The time limit falls from 200 us to 20 us, against about 6 us for a clean run.
* The run takes the simulator on one thread with its repeat option (``tools/simulate_steady.sh``), so a
  faulted netlist gives the same outcome on every machine.

The waits for ``smp_ready`` and the rail keep their exact wake-up times, so the clean runs kept every count of
run 39:

.. list-table::
   :header-rows: 1

   * - Level
     - Checks, reads and reports, run 39
     - The same with the bounded bench
     - Faulted run, bounded bench
   * - ``rid``
     - 25,430, 978, 7
     - 25,430, 978, 7
     - ``smp_ready is unknown`` at 48.2 ns, 5 s
   * - ``rid16``
     - 25,430, 978, 7
     - 25,430, 978, 7
     - ``smp_ready is unknown`` at 48.2 ns, 6 s
   * - ``rid_eco1``
     - 26,916, 1,046, 14 (1 with LOST)
     - 26,916, 1,046, 14 (1 with LOST)
     - ``LOST not set on the head report after 2 drops`` (fault ``lost_flop_input_tied``), 46 s
   * - ``rid_950mhz``
     - 26,507, 945, 14 (1 with LOST)
     - 26,507, 945, 14 (1 with LOST)
     - ``smp_ready is unknown`` at 43.1 ns, 5 s

Two runs of the grade's faulted netlist and two of its clean netlist on one thread each gave the same output,
but for the name of the work folder. A clean run took 96 and 102 s on one thread.

Release run
-----------

A fresh clone of commit 8d7bab0, with an empty build folder, ran ``make signoff``, which takes every released level
in turn under the release bars: ``rid`` with its change ``rid_eco1``, then ``rid16``, then ``rid_950mhz``. The
commit holds the bounded bench and also the first layout scripts of ``rid_lp``, which act only for that design;
``make signoff`` no longer takes the candidate. The run took 5,563 s (93 minutes) and ``make`` ended with status 0::

  SIGNOFF PASS rid: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rid_eco1: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS rid16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rid_950mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every layout rebuilt with the digests of its release: ``rid`` ``f6c30758...`` and ``451b70fc...``, ``rid_eco1``
``c7923daf...`` and ``fc9545f1...``, ``rid16`` ``d9827b86...`` and ``rid_950mhz`` ``e77f934b...`` and
``ade11041...`` (routed DEF and database). The own checks passed at each level (scan shift, power sequencing,
clock report at SS and FF, spare check, survivors), as did the change's start and configuration checks and
the one-library checks of each level's hand-off views.

An earlier attempt from commit 315aaf8 was stopped after 31 minutes: the lock now holds the limits of the
derivative ``rid_lp``, which that commit lacked, so sign-off's lock item failed for ``rid``.

The faults and their times, from the first to the last file that each left (the faults check's own total in
the last column):

.. list-table::
   :header-rows: 1

   * - Level
     - ``smp_ready_unclamped`` (or ``lost_flop_input_tied``)
     - Longest fault
     - Faults check
   * - ``rid``
     - 3 s
     - ``scan_flop_cut_out``, 17 s
     - 11 of 11, 312 s
   * - ``rid_eco1``
     - 38 s
     - ``lost_flop_input_tied``, 38 s
     - 8 of 8, 138 s
   * - ``rid16``
     - 4 s
     - ``gds_structure_clash``, 26 s
     - 11 of 11, 116 s
   * - ``rid_950mhz``
     - 3 s
     - ``ack_sync_extra_stage``, 106 s
     - 12 of 12, 208 s

Not checked
-----------

The failed run's machine was not available, so the order of events that kept ``smp_ready`` low there was not
seen. The other own checks that simulate (scan shift, survivors, busy range) keep four threads; their outcomes
turn on no release of forced nets.

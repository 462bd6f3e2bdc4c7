Design review of rid
====================

The plan was reviewed twice against the requirements, by reviewers who had
only the requirements and the plan. Each fault below was shown with a worked
case, and the plan was corrected as the table says. Rows R1 to R10 come from
the first review and S1 to S5 from the second. Rows L1 to L5 were found later,
on the built design, by sign-off, by runs from a random start state and by the
power-intent check of the hand-off. Rows M1 to M8 come from a review of the
plan's sections Power grid and bumps and Spare cells as changed for release
1.1, by a reviewer who had only the requirements and the plan. Rows E1 to E5
come from a review of the functional change of release 1.2 as the plan first
described it (Engineering change of release 1.2), by a reviewer who had only
the requirements and the plan. Rows E6 to E13 come from a review of the
changed sections of the plan and the interface document by another reviewer
who had only the requirements, the plan and those sections. High
marks a fault that gives wrong results, a hang or a missed limit in normal
use, medium one that shows only in a particular case or corner, and low one
that no result of the block can show.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``pwr_req`` had the AHB-Lite budget of 1,000 ps. At 1,176 ps with 35 ps
       uncertainty that leaves 141 ps, against about 130 ps of cells alone at
       SS.
     - high
     - ``pwr_req`` has a 500 ps output budget and comes from a flop, which
       leaves 641 ps.
     - sign-off's slack check, ``output_setup`` and ``output_hold`` on
       ``pwr_req`` in ``func`` and ``rim_off``
   * - R2
     - At 24 columns the last pass (l0 = 255) computed lags 256 and 257. It
       read sample 512 from a macro that does not exist, and wrote over the
       lag 0 and 1 states of all eight sequences in every window.
     - high at 24 columns
     - Columns above lag 255 are masked and send no vector, and the replay
       stops at sample 511.
     - model tests ``test_every_hypothesis_updated_once_per_window`` (8, 16
       and 24 columns) and ``test_last_pass_at_24_columns``, every testbench
       run at 16 and 24 columns (``tests/run_columns.sh``) and at the 8 built
   * - R3
     - The IR limit was scaled from the sustained run's average. The lanes
       work 160 of 257 cycles at 16 columns, so 2.4% at the average lets about 3.3% through
       at 1.25 times the peak.
     - medium
     - Power and IR are taken over the peak interval, in which every column
       accumulates and both lanes work, printed by the sustained run.
     - sign-off's power check and its ir check for each rail, on
       testbench run ``test=sustained`` between ``FIGURE peak_from_ns`` and
       ``FIGURE peak_to_ns``
   * - R4
     - The PDK's SRAM models OR each write into the stored word. The zeroing
       sweep stores 0 OR X = X, so the first report goes unknown. In two-state
       runs a state never falls, and a buffer's third window is ORed over its
       first.
     - high
     - The project has its own model of each macro with plain overwrite, and
       every simulation uses it.
     - testbench run ``test=falling`` (states fall, each buffer reused
       twice) and ``make power-seq`` (four states, final netlist)
   * - R5
     - The shadow was copied when the engine started a window, 257 cycles
       after pass 0 had loaded the seeds. Sixteen hypotheses were correlated
       with old seeds and scored with new W, DRIFT and THRESH. A commit
       before ENABLE stayed pending through power-up.
     - medium
     - A window uses the configuration committed before its first pass. A
       tag travels with its vectors and selects its copy of W, DRIFT and
       THRESH. A commit while the domain is off or idle applies at once.
     - testbench run ``test=commit`` (commit during a window and before
       ENABLE), checked against the model's case, and model test
       ``test_plan_selects_each_window_configuration``
   * - R6
     - In scan shift the sequencer's flops took random values. The clamps
       closed on the switched chains in about half the cycles, and
       ``pwr_req`` toggled at up to 50 MHz.
     - high
     - ``test_mode`` holds the clamps open, the switched clock gate on,
       ``pwr_req`` high and the SRAM enables low. The ``shift`` constraints
       set the same by case analysis.
     - ``make scan-shift`` (every chain of the final netlist) and sign-off's
       slack check in ``shift``
   * - R7
     - The clamps waited for the synchronized ``pwr_ack``, so they stayed open
       for 2 to 3 edges after an unannounced drop, and an unknown push could
       corrupt the FIFO pointers. ENABLE cleared and set in back-to-back writes
       raised ``pwr_req`` before the synchronized ``pwr_ack`` had fallen.
     - high
     - A low ``pwr_ack`` closes the clamps through one gate. ``pwr_req`` rises
       again only after the synchronized ``pwr_ack`` has fallen.
     - testbench run ``test=power`` (drop during a window, ENABLE toggled in
       consecutive writes) and ``make power-seq`` (a drop without warning on
       the final netlist)
   * - R8
     - A reset synchronizer held the AHB-Lite slave for two edges after
       ``hresetn`` rose. A write in the first cycle was dropped with OKAY.
     - medium
     - ``hresetn`` is released synchronously by the bus system and used
       directly as the synchronous reset of the hclk flops.
     - testbench runs ``test=regs`` (write and read in the first cycle after
       ``hresetn``) and ``test=resets`` (the same after ``rst_core_n``)
   * - R9
     - The always-on sinks saw only the root buffer, the switched sinks also
       the trunk and the gate. The always-on sinks arrived 120 to 200 ps early,
       beyond the 80 ps skew limit, and paths from the W copies into the
       engine failed hold at FF.
     - medium
     - The clock gate sits in the switched domain at its centre, the
       always-on branch gets a matched delay of the same cells, and both trees
       are built to one latency with a skew bound.
     - ``make clock-report`` (every ``clk_core`` sink at SS and FF) and
       sign-off's slack check, ``hold`` at FF in every mode
   * - R10
     - The switched region is 128 um tall. The upright row of four 84 um
       sample SRAMs and the 84 um tall CUSUM block could not both stand in its
       east part.
     - medium
     - The sample row moved to the middle of the north edge and the CUSUM
       block stays in the east. The floorplan is drawn to scale with halos.
     - ``make check-floorplan`` in CI and sign-off's placement and macros
       checks
   * - S1
     - A commit waited for the next window, up to 32,896 cycles at 16 columns,
       with nothing holding the staging registers. Writes of the next matrix
       made the core copy a mix of two matrices that nobody committed.
     - high
     - The core copies staging as soon as it sees the request. Until the
       handshake completes, STATUS.COMMIT_BUSY is 1 and writes to staging and
       to COMMIT get an ERROR response and change nothing.
     - testbench runs ``test=commit`` (a staging write and a second COMMIT
       while busy) and ``test=regs`` (every staging register while busy)
   * - S2
     - ``rst_core_n`` was passed on asynchronously into flops with synchronous
       resets. An edge within the reset's spread could clear some
       ``rpt_data`` bits while ``rpt_valid`` stayed high, so the receiver took
       a report that was never made.
     - high
     - Assertion is synchronized as well as release. The reset net is timed
       from the last synchronizer flop as a ``clk_core`` path, and the
       minimum reset length of 16 cycles includes the synchronizer.
     - testbench run ``test=resets`` (core reset in mid-traffic at its
       minimum length), sign-off's slack check and its crossings check
       (``reset/rst_core_n``)
   * - S3
     - After an unannounced drop, ``pwr_req`` fell and rose again about one
       cycle later while ENABLE stayed set. The board missed the pulse and the
       handshake hung. A late acknowledge of a withdrawn request could start
       the domain as the rail went off.
     - high
     - After every fall of ``pwr_req``, also by reset, it stays low for at
       least 1,024 ``clk_core`` cycles and until the synchronized ``pwr_ack``
       is low.
     - testbench run ``test=power``, whose board model checks the holdoff
   * - S4
     - A core reset alone cleared the shadow while the staging registers still
       read correctly. Nothing repeated the commit, so the detector ran on
       reset values, and with THRESH at 0 every hypothesis reported in every
       window.
     - high
     - CFG_VALID is set only by a completed commit and cleared by either
       reset. Power-up waits for it, and STATUS shows it.
     - testbench runs ``test=resets`` (each reset alone, then ENABLE without
       a new COMMIT) and ``test=handshakes`` (resets across a commit)
   * - S5
     - ``pwr_ack`` fell as a report was pushed and closed the clamps without
       synchronization. Some data bits were cut before the valid, and the FIFO
       kept a corrupt report that was later delivered as genuine.
     - high
     - A pushed report waits 3 cycles in an always-on register and enters the
       FIFO only if the sequencer is still in RUN and the synchronized
       ``pwr_ack`` is still high.
     - testbench run ``test=power`` (drop during a push, every delivered
       report checked against the model)
   * - L1
     - A COMMIT written just after ``rst_core_n`` fell was copied and
       acknowledged before the synchronized core reset cleared CFG_VALID. The
       commit was lost, and COMMIT_BUSY fell with CFG_VALID at 0. Sign-off's
       gate-level run ``test=handshakes`` found it from a random start (seed
       3) on both netlists.
     - medium
     - The request side reads the snapshot after the acknowledge and makes
       the request again when it shows CFG_VALID cleared (e049d52). The copy
       is idempotent, so the repeat is safe.
     - testbench run ``test=handshakes`` on the RTL, and sign-off's gatesim
       check ``synth/test=handshakes`` and ``final/test=handshakes``
   * - L2
     - No bump site falls over the east strip, so its VDD_AO current came
       from the south strip's bumps over about 130 um of one M9 strap. The
       first whole sign-off (run 07) measured 3.37% drop on VDD_AO against
       2.4%.
     - high
     - The always-on mesh has 1.7 um straps at half the pitch on M8 and M9.
       Run 08 measured 2.20%.
     - sign-off's ir check for each rail (``drop/VDD_AO``, ``drop/VDD_RIM``,
       ``drop/VSS``)
   * - L3
     - From a random start state, an assertion in ``rid_ingest`` fired at the
       first ``clk_core`` edge, on capture state that no reset had defined.
       Beside it, a core reset stopped the switched clock in the same cycle
       that it asserted ``rim_rst``, so the domain kept its old state out of
       reset while the always-on side was in reset. Seen on
       ``test=handshakes`` with ``+verilator+rand+reset+2`` and
       ``+verilator+seed+1``.
     - low
     - The assertions wait for the unit's first reset, because state from
       before it means nothing. The synchronized core reset is ORed into
       ``rim_rst`` and the switched clock enable and gates ``iso_open``, so
       the domain is reset and clamped from the first cycle of a core reset
       (6573db3). The interface document (Resets) gives the cycle from which
       each port is quiet.
     - testbench run ``test=handshakes`` with ``+verilator+rand+reset+2`` and
       ``+verilator+seed+1``, which failed before the fix and now passes; the
       bench's core-reset port check in every run
   * - L4
     - The switched region's box ended exactly on its lowest VSS rail, so the
       grid generator dropped all 29 via stacks from that rail to M5. The
       rail was fed from its ends alone, and the whole sign-off of run 09
       measured 2.92% drop on VSS against 2.4%.
     - high
     - The fence, and with it the switched grid, begins one row below the
       switched rows, in the gap where no row stands. Run 10 measured 1.39%.
     - sign-off's ir check for each rail (``drop/VSS``)
   * - L5
     - Hold repair put a buffer on VDD_AO between a switched driver and the
       clamp of ``rpt_word[63]``. Repair had named it after the clamp's
       module (``u_iso/``), and the rule that takes added cells into their
       domain left every such name always-on. With VDD_RIM off, that
       always-on buffer's input floats, and it draws current. Found by the
       power-intent check of the hand-off on run 12's layout.
     - medium
     - An added cell that a switched cell drives joins the switched domain
       whatever its name, and only the clamps stay out of that rule
       (``flow/domains.tcl``).
     - ``make handoff-power``, which holds every cell to its domain's rails
       and requires every net that leaves PD_RIM to end at a clamp

   * - M1
     - The plan counted the eight SRAMs at 26.2 mW in the IR analysis, while
       the specification estimates them at 6.8 mW. The extra 19.4 mW is drawn
       from VDD_RIM and VSS, so the drops reported on those rails are not
       those of the specified workload.
     - low
     - No change. Sign-off counts the internal power of the SRAMs' abstract
       Liberty views and adds the specification's estimates on top, which
       overstates the current, so every drop is an upper estimate and the
       limit holds with margin. The plan now says so.
     - sign-off's power check (``macro_power_mw``) and ir check for each rail
   * - M2
     - The plan joined a used spare flop to a leaf of ``clk_core`` only. A
       fix to the always-on register file, which runs on ``hclk``, would then
       put its new register on the other, asynchronous clock.
     - medium
     - A spare flop joins a leaf of the clock of the logic that it changes,
       ``clk_core`` or ``hclk`` in the always-on L. The spare table names the
       nearest leaf buffer of each clock for every group.
     - ``make spare-table``, which fails when a region has no leaf of a clock
   * - M3
     - The 42 spare flops have their clock and data pins tied low. The plan
       gave them no timing treatment, so they could show up as unclocked
       registers or unconstrained endpoints.
     - low
     - No change. Timing takes each tie net as the constant 0, so the flops
       are neither clocked nor endpoints, and no exception is needed. The
       plan now says so.
     - the unconstrained-endpoint check after global placement in CI, and
       sign-off's constrained, clocks and exceptions checks on run 24
   * - M4
     - The plan moved a grid point on an SRAM to the nearest keep-out edge on
       free rows. For the point on the second sample SRAM at (98.8, 135.0) um
       that edge is the top one, which would leave the point near the north
       edge, give 33 switched groups and leave cells of the north rows out
       of reach.
     - low
     - No change to the layout. The rule takes only edges that lie at least
       1 um inside the region, and the sample row's keep-outs reach within
       1 um of the north edge, so the point goes to the channel and is
       dropped there. The plan now states the rule exactly, and the measured
       reach of every cell.
     - ``make spare-check`` (farthest cell 19.0 um in run 24, including the
       rows above the sample SRAMs)
   * - M5
     - The reach of 20 um is measured in a straight line, while wires run
       along both axes. The routed wire to the corner of a switched grid
       cell can be (27.9 + 25.9) / 2 = 26.9 um.
     - low
     - The plan states the reach as a straight-line distance and gives the
       longest routed wire, which a change must time. Holding the routed
       length to 20 um would take about twice the groups.
     - ``make spare-check``, which measures the straight-line reach
   * - M6
     - The placed cells of release 1.1 (51,246 with the SRAMs) did not
       reconcile with release 1.0's 49,600: about 1,134 cells were
       unexplained, and the plan gave no routed utilization for release 1.1.
     - low
     - The plan states the counting basis of each figure (sign-off's 51,238
       without SRAMs), explains the 1,134 cells as buffers of the repair
       after the clock tree, and gives 54.43% routed utilization.
     - sign-off's placement check and ``make routed-floorplan`` on run 24
   * - M7
     - The plan left the spare flops free because a dont_touch spare flop
       stops the clock tree builder, but with the clock pin tied low the
       tree builder never reaches them.
     - low
     - The plan now says that the stop was reported in the sign-off
       command's notes on closing and was not tried here with the clock pin
       tied. The spare check confirms that every flop survives the flow.
     - ``make spare-check``
   * - M8
     - The requirements say that every cell serves the function, and the 504
       spares serve none until a change joins them.
     - low
     - No change. The spares are kept for a later metal-only change on these
       base layers, which needs them placed before the base layers are
       final. They are the block's only such cells, and the plan says so.
     - ``make spare-check`` (the share of spares, 0.5% to 1.5%)

   * - E1
     - The plan said that DROPPED counts the reports that LOST marks. DROPPED
       counts every drop since the last CLEAR or core reset, saturates, and
       reaches the register only with the next snapshot. A CLEAR while LOST
       is set reads 0 with LOST still 1, and a second overflow adds to the
       count of the first.
     - medium
     - The interface states what DROPPED counts. The count of one gap is the
       difference of two DROPPED reads with no CLEAR between them.
     - testbench run ``test=lost`` (a CLEAR while LOST is set, and a second
       overflow with DROPPED read before and after)
   * - E2
     - The plan added seven testbench runs for the change. The bench had
       11, and sign-off's design check fails above 12, so CI and the release
       run would fail.
     - high
     - One new run, ``test=lost``, covers the drops, a drop at the edge of a
       transfer, CLEAR, an hclk reset, a core reset and a power-down with
       reports queued. The ID read joins ``test=regs``.
     - sign-off's design and bench checks of ``rid_eco1``
   * - E3
     - ``[frozen] layers`` named the layers that the change touches. The
       frozen check holds the layers listed, so every rewired net would fail
       it and the untouched layers would go unchecked.
     - high
     - ``layers`` lists every routing and cut layer that the change must
       leave as in release 1.1, M8, M9 and their vias included. The release
       notes name the touched layers with the reason for each.
     - sign-off's frozen check of ``rid_eco1``
   * - E4
     - ``rid_eco1.toml`` cannot include ``rid.toml``. Its port budgets,
       exceptions, crossings, inserted logic, modes, macros and power
       settings would be lost unless carried over, and the new path from
       ``rpt_ready`` into the LOST flop would have no budget.
     - medium
     - The change's configuration holds every entry of ``rid.toml`` that is
       not a file of the layout, none laxer, and the release notes say so.
     - the comparison of the two configurations among the change's own
       checks (``scripts/compare_configs.py``), with a dropped entry
       planted as a sign-off fault that it must catch
   * - E5
     - The start was named by the routed DEF's digest, not the database's.
       ``SDFHx1`` has only ``QN``, and a renamed spare counts as a cell
       removed and another added. The plan did not say that a core reset
       wins over a drop at the same edge, or that a core reset must follow
       ``test_mode`` because shift loads the FIFO and can set LOST. The
       four-state run could end before any report dropped, software had no
       stated way to tell release 1.2 apart, and sign-off's DRC draws only a
       sample of windows, which need not hold the change's wires.
     - low
     - Both digests name the start. The flop stores LOST itself and uses
       ``QN`` as its inverse, and every spare keeps its instance name. The
       interface gives the reset and ``test_mode`` rules. The four-state run
       holds ``rpt_ready`` low until reports drop, and reads ID. The
       interface and the integration notes give ID's low byte for each
       design and release, and the release notes say which of the change's
       windows DRC drew.
     - testbench run ``test=lost`` (a core reset at a drop) and the
       power-sequencing run of the changed final netlist for the function,
       and the ECO stage's change list and sign-off of ``rid_eco1`` (its
       frozen check and goals) for the layout
   * - E6
     - After overflow A drops 5, a CLEAR while LOST is set and overflow B
       dropping 3, the interface's "a second overflow adds to the first"
       gave 8 and "every drop since the last CLEAR" gave 3.
     - medium
     - The interface says that drops after a CLEAR count from 0, and that
       a second overflow adds to the first only without a CLEAR between.
     - testbench run ``test=lost`` (a CLEAR while LOST is set, then a second
       overflow with DROPPED read before and after)
   * - E7
     - A read of DROPPED in the first cycles after ``hresetn`` returns the
       snapshot copy's reset value 0, while the core side's count stays, so a
       difference taken across an hclk reset came out wrong.
     - medium
     - The interface says that DROPPED reads 0 after an hclk reset until the
       first snapshot has completed, and that no difference may span an hclk
       reset with a read in between.
     - testbench run ``test=lost`` (LOST and DROPPED after an hclk reset,
       read from a completed snapshot); the read of 0 before that snapshot
       is not simulated
   * - E8
     - DROPPED saturates at 2^32 - 1. At one drop per 32 cycles that takes
       about 1.4e11 ``clk_core`` cycles, which no simulation reaches, and the
       bench may not load the counter inside the block.
     - medium
     - None in the bench. The counter is the frozen RTL of release 1.0,
       and the equivalence and RTL checks of sign-off compare its netlist
       with it. The saturation stays untested by simulation and is listed
       as such.
     - sign-off's equiv and rtl checks of ``rid_eco1``; not simulated
   * - E9
     - The resynthesized RTL names the LOST register after the RTL, while
       the layout keeps the spare flop's name, so an equivalence check that
       matched registers by name would leave both unmatched.
     - medium
     - None needed. Sign-off's equivalence check pairs registers by their
       function, and the stage keeps the flop's polarity (it stores LOST,
       as the RTL register does).
     - sign-off's equiv check of ``rid_eco1`` (every register's next state
       proved, the spare flop among them)
   * - E10
     - A ``make signoff`` in which ``rid16`` failed while ``rid`` and
       ``rid_eco1`` passed met the plan's rule, although ``rid16`` is a level
       of the release too.
     - medium
     - The plan requires SIGNOFF PASS of ``rid16`` at the same commit as
       well.
     - ``make signoff DESIGN=rid16`` at the release commit
   * - E11
     - The register table gave ID as 0x5249_4402 with no qualifier, while
       ``rid`` 1.1 and ``rid16`` 1.0, which ``make`` still builds, read
       0x5249_4401. The Releases section said that the revision tells
       releases apart, but ``rid`` 1.0 and 1.1 read the same ID.
     - low
     - The table's reset value names release 1.2, and the Releases section
       says that the revision tells the logic apart, which 1.0 and 1.1 share.
     - testbench run ``test=regs`` of ``rid`` (0x5249_4401) and of
       ``rid_eco1`` (0x5249_4402)
   * - E12
     - The spare check holds every spare's inputs to its tie and its outputs
       open, so on the change's layout it either failed on the used spares or
       passed without telling them apart.
     - low
     - The spare table marks the used spares, and the spare, power-intent
       and scan checks count them as used.
     - ``make eco-checks`` (the spare check on the change's layout)
   * - E13
     - A rebuild of release 1.1 that differed, for example from another
       thread count, could give the stage another leaf or other layers, and
       the change list would then not match the committed one.
     - low
     - The stage checks the start's digests first and stops on a mismatch,
       and the regenerated change list must equal the committed one.
     - ``make eco-start`` and ``make eco-change-list``, each seen failing on
       a changed input

The skew between the clamp outputs in S5 and between the reset flops in S2 is
not visible in a zero-delay simulation. The tests show that the discard and the
synchronized reset work as specified, and sign-off's crossings check confirms
the synchronizer structure on the netlist.

Speed grade rid_950mhz
----------------------

Rows G1 to G4 come from a review of the plan's section Speed grade
rid_950mhz and the grade's draft limits against the requirements, in which
the timing, power and outline budgets were worked through at 1.052 ns. The
timing figures held, and so did the insertion delay, skew, SLVT and cell
limits. The review numbered its findings S1 to S4; they stand here as G1 to
G4, since S1 to S5 above are the second review's. Row G5 was found by running
the grade's testbench, and the review later took it as its S5 and added the
die-area goal of G3 as its S6. Rows G6 to G10 come from the project's own review of
the section, by a reviewer who had only the requirements, the plan, the
grade's limits and the interface document.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Sign-off's power check needs the workload at the constraints'
       ``clk_core`` period within 1%, and the testbench is locked. Had the
       bench run the sustained workload at 1.176 ns, the grade's power
       check would have failed or taken its activity at the wrong rate.
     - raised as high, no fault
     - None needed. The bench reads the ``clk_core`` period from
       ``+period_ns``, which sign-off sets from the design file's first
       clock, and prints the peak interval in ns of that period. The plan
       now says so.
     - the grade's sustained run at 1.052 ns (peak interval 105,560.310 to
       105,633.950 ns, 70 cycles) and sign-off's power check of
       ``rid_950mhz``
   * - G2
     - The draft limits held the budgets of the ``smp_*`` inputs, the
       ``rpt_*`` outputs and ``ahb_*`` only. An SDC that gave ``rpt_ready``
       an input delay of 200 ps would have passed sign-off and let the path
       behind it take 270 ps of the 470 ps that the baseband needs.
     - medium
     - The grade's limits hold ``smp_*`` and ``rpt_*`` in both directions,
       ``hresetn`` at 1,000 ps and ``pwr_req`` at 500 ps, in ``func`` and
       ``rim_off``, and its configuration carries every entry of
       ``rid_eco1``'s that is not a file of the layout.
     - sign-off's sdc check of ``rid_950mhz``, and ``make grade-config``
       (28 entries of ``rid_eco1``'s configuration carried over), which
       must catch the fault ``report_ready_budget_dropped`` planted in
       ``signoff/rid_950mhz.toml``
   * - G3
     - The grade's RTL is frozen before its layout work starts, yet its
       limits held no goal on the die area, so a larger die or another
       aspect would have passed sign-off.
     - medium
     - The outline follows from the first synthesis at 1.052 ns and is
       confirmed by the first placement. A goal on ``die_area_um2`` joins
       the grade's limits before its closure and release.
     - the die-area goal of 31,250 to 31,400 um2 in the grade's limits,
       met at 31,324 um2 in run 34, and the floorplan check of the 1.4:1
       aspect (``scripts/check_floorplan.py``, ``make check-floorplan``)
   * - G4
     - The draft limits counted the SRAMs at 1.12 and 0.79 mW with no rule
       behind the figures.
     - low
     - The specification's 1.0 and 0.7 mW at 850 MHz are scaled by
       1.176/1.052 and rounded up, as the limits' comment and the plan
       say. That is tighter than the unscaled figures.
     - sign-off's power check and its ir check for each rail of
       ``rid_950mhz``, with the scaled estimates
   * - G5
     - The bench that the lock held first, in its ``test=regs``, held
       STATUS.COMMIT_BUSY and CLEAR_BUSY to ``rid``'s 13 to 21 ``hclk`` cycles as constants. The
       bits clear through a handshake to ``clk_core`` and back, so their
       length follows the ratio of the clocks, and the grade's first bench
       run saw 12 cycles.
     - high
     - The interface document derives both bounds from the two periods
       (Interface of rid, Status snapshot and CLEAR): 13 to 21 at 1.176 ns
       and 12 to 21 at 1.052 ns. The mended bench of commit 2c09939
       computes them from the periods that it runs at, and
       ``scripts/busy_bounds.py`` computes them outside the bench. The lock
       now holds the mended bench, and the project took it in commit
       0c290db. Between runs 37 and 38 the project held the locked bench
       with the constants 13 and 21 (commit 3b9a80d), because sign-off does
       not let the lock item stand open; those constants equal the derived
       bounds at 1.176 ns, not at 1.052 ns.
     - ``test=regs`` of every level with the mended bench (run 34 and run
       38 for the grade, run 35 for ``rid``, ``rid_eco1`` and ``rid16``,
       and the release run of the grade, run 39, for all four levels), and
       with the earlier bench (run 37), ``make busy-range`` at 1.176,
       1.052, 0.95 and 1.40 ns with the measured extremes equal to the
       bounds, and the faults ``ack_sync_extra_stage`` (one more
       acknowledge stage, caught by ``test=regs``) and
       ``busy_bounds_independent_legs`` (a derivation wrong at 0.95 ns,
       caught by the sweep)
   * - G6
     - At 1.052 ns the busy bits stay 1 for 12 to 21 ``hclk`` cycles, and
       the earlier locked bench's ``test=regs`` allowed 13 to 21. The run fails in
       the bench and in gate-level simulation of the synthesized and routed
       netlists, and coverage and mutants, which need every bench run to
       pass, cannot run. Every sign-off run of the grade with that bench
       fails these items.
     - high
     - None in the design, since the bench misstated the specification.
       With the mended bench of G5 every item passed (run 34). While the
       project held the earlier bench, the five items and the fault
       ``ack_sync_extra_stage`` of G5 stood open in ``tb/pending`` (run
       37). With the mended bench taken from the lock they passed (run 38),
       the rows left the list, and the release run of the grade passed
       with it empty (run 39). The row is closed.
     - run 32 (bench open on ``test=regs``, gatesim failing ``test=regs``
       on both netlists, coverage and mutants not run), run 34 with the
       mended bench (bench 16 of 16, gatesim 24 of 24, coverage 100% of
       lines and branches, mutants 90% and 100%), run 37 with the earlier
       bench (the five items open as in run 32), and runs 38 and 39 with
       the bench that the lock now holds (the same figures as run 34, 12
       of 12 faults caught)
   * - G7
     - The grade's peak interval starts 100,342.5 cycles into the sustained
       run and ``rid_eco1``'s 100,513.5 cycles in, 171 cycles apart. Waits
       of fixed length before the first window can only add cycles at a
       shorter period, so the interval might miss the peak, and sign-off
       would then understate power and IR drop.
     - raised as medium, no fault
     - None needed. The bench places the interval a fixed number of cycles
       after the capture of window 0 and holds every report to that
       schedule. Window 0 came 171 cycles earlier because the bench's board
       drew 24 cycles before acknowledging ``pwr_req`` instead of 213, less
       18 cycles that the waits counted in ``hclk`` add. The plan now says
       so.
     - sign-off's power and ir checks of run 32, on activity from 105,560 to
       105,634 ns (58.15 mW against the estimate of 57.58 mW, drops of
       1.49% on VDD_RIM and 1.27% on VSS)
   * - G8
     - The timing survey used release 1.1's layout, which lacks release
       1.2's LOST flop, LOST in ``rpt_data[47]`` and the ID read data, so the
       margins of these paths at 1.052 ns were not given. The parasitics were
       named only as sign-off's of the same layout.
     - medium
     - The plan gives release 1.2's figures at 1.176 ns (run 27) and what the
       124 ps leave of them, puts the path from ``rpt_ready`` into the LOST
       flop beside the FIFO path in the closure plan, and names the
       extraction as sign-off's of ``rid`` in run 29.
     - sign-off's slack check of ``rid_950mhz`` on its own layout (run 32:
       +269.3 ps into the LOST flop, +382.4 ps on ``rpt_data[47]``, +527.6 ps
       into ``ahb_hrdata[1]``)
   * - G9
     - The interface gave ``clk_core`` as 1.176 ns and the ``pwr_req``
       holdoff as 1.2 us, both of which bind the board. At 1.052 ns the
       1,024 cycles last 1.077 us, so a board built to notice a fall within
       1.2 us could miss it.
     - medium
     - The interface document and the grade's section of the integration
       notes give the grade's period and holdoff beside ``rid``'s.
     - the testbench's holdoff check in every run of ``rid_950mhz`` at
       1.052 ns, ``test=power`` among them (runs 32 and 34), and the
       power-sequencing run of the grade's routed netlist, which takes the
       period from the design file (26,507 checks at 1.052 ns, 0 unknown)
   * - G10
     - The outline has 546 rows where 545 rows hold the core area, and the
       plan gave no rule for the extra row. The die-area goal was not yet
       in the grade's limits.
     - low
     - The plan states the rule that the core height is rounded up to a pair
       of rows, as for ``rid``, and why. The die-area goal joins the grade's
       limits, which belong to the specification, before its closure and
       release, at the die that the first placement confirmed (209.412 x
       149.58 um, 31,323.8 um2, 546 rows).
     - run 32 (sign-off's ``die_area_um2`` of 31,324 and a core of
       30,553 um2), the die-area goal that run 34 judged, and the floorplan
       check (``make check-floorplan``)

Low-power derivative rid_lp
---------------------------

Rows P1 to P4 come from a review of the plan's section Low-power derivative
rid_lp and the derivative's draft limits against the requirements. Run 42 is
the derivative's first full pass, run 43 its first whole sign-off run and run
44 its sign-off after the open gates' enable changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An ICGx1 in each SRAM wrapper, kept from optimization and left out of
       the tree, would drive the macro's 25 fF clock pin alone: about 200 ps
       of transition at TT against the 60 ps limit, about 167 ps of delay at
       SS, and some 70 ps more hold at FF for the macro's 848 input pins.
     - high
     - The wrapper's gate is an ``ICGx5_ASAP7_75t_SL`` (50 ps of falling
       transition at SS into 30 fF, 37.5 ps at TT), which the clock hook
       places beside the macro's clock pin and drives from a branch buffer
       of its own. Its stage counts in the latency sum of the plan (Clock
       tree of rid_lp).
     - the project's clock report over every ``clk_core`` sink, the SRAM
       clock pins included (run 42), and sign-off's clocks, electrical and
       slack checks of ``rid_lp`` with hold at FF (run 43)
   * - P2
     - The flow's own trunk and taps pass only the tap nets to the tree
       builder, so a gated net gets no tree and gated branches are not
       balanced: slew breaks on large groups, and skew or insertion delay
       breaks its limit.
     - high
     - Every register sits behind a gate: the gates of synthesis (groups of
       4 to 32 bits), copies of them split by place to at most 16 registers
       within 30 um, and gates that stay open for the registers without a
       load enable. Each gate drives its registers directly and is sized for
       them, and each tap drives its gates through one level of stems and one
       of branches, so every register sits three stages below its tap. The
       clock hook finds the gates by query (``flow/gated_tree.tcl``). The
       tree builder, which gave groups of the same size one to four levels
       and 131 ps of skew, builds ``hclk`` alone. The plan gives the latency
       sum (Plan of rid, Clock tree of rid_lp).
     - the project's clock report at SS and FF after routing (run 44: 304.9
       and 207.5 ps of insertion delay, 59.4 and 45.7 ps of skew), and
       sign-off's clocks and slack checks (run 44: 42.0 ps of skew, hold
       +7.3 ps at FF, the clock traced to all 10,016 registers in every
       mode)
   * - P3
     - The draft limits held the power goal but left the interval's mode and
       bounds to the project's configuration, which could average over the
       whole sustained run, where the lanes are idle 176 of every 256
       cycles.
     - medium
     - The locked limits hold the interval's mode and bounds and a goal of
       81.5 to 83.2 ns on its length, and ``signoff/rid_lp.toml`` names
       none of them; ``make lp-config`` exempts ``[power]`` from its
       comparison with ``rid_eco1`` for that reason.
     - sign-off's power, IR and goals checks of ``rid_lp`` (run 43)
   * - P4
     - An added load enable that skips a needed reload would pass every
       netlist proof, which compares the netlist with the edited RTL.
     - medium
     - The RTL adds no load enable: synthesis gates only existing enables.
       The project's own proof (``make lp-proof``) shows ``rid_lp``'s RTL
       equal to release 1.2's patched RTL at 532 registers paired by name
       (10,032 bits), 8 output ports and 32 macro input pins, the clock pins
       aside, and each SRAM gate's enable equal to its macro's chip enable.
     - ``make lp-proof``, which fails on the planted enable of the threshold
       bank (``LP PROOF FAIL ... register u_rim.u_det.thresh_bank[0] differs
       in its next state``) and is sign-off's fault
       ``threshold_bank_load_enable``, and the locked testbench (run 43)

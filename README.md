# Belfort-RID

Belfort-RID (`rid`) is a blind remote-interference detector for one sector of a
5G TDD base-station baseband. It captures 512-sample observation windows from
four receive ports, correlates each window against eight candidate Gold
sequences at 256 lags, forms the GLRT statistic c^H W c of every one of the
2,048 hypotheses and keeps a CUSUM of each statistic from window to window. A
hypothesis whose CUSUM reaches its threshold is reported on a valid/ready port.
Software configures the block over AHB-Lite.

The block is one flat ASAP7 layout at 850 MHz with eight SRAM macros and two
supplies at 0.7 V. The compute and the SRAMs sit in a switched domain
(VDD_RIM, the rectangle in the picture), and the registers, configuration,
report FIFO and power sequencer in an always-on L along the south and east
edges (VDD_AO).

![Routed layout of rid](runs/layout.png)

## Targets and results

Release 1.2 (commit 11f803a, tag `v1.2`) is signed off. It is a metal-only change of
release 1.1, made on its spare cells and signed off as its own level `rid_eco1`: the report
gains LOST in `rpt_data[47]` and ID reads 0x5249_4402. The figures come from its release run, a
`make signoff` from a clean checkout of that commit that ended SIGNOFF PASS for `rid` (release
1.1's layout, which the change starts from) and for `rid_eco1` under the release bars (run 29 in
[runs/](runs/README.rst)), with the project's own checks and the hand-off views on the same
layouts. They equal those of run 27, which wrote `rid_eco1`'s rows of `runs/signoff.csv`. Every
target is the specification's. Where release 1.2 differs from 1.1, the release notes (Release
notes of rid, Release 1.2) give both.

| Target | Required | Measured | Measured by |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 1.176 ns (850 MHz), 35 ps uncertainty, 5% OCV | +42.6 ps in `func` and `rim_off`, +7,073 ps in `shift` | sign-off slack |
| clk_core hold at FF | 8 ps uncertainty | +7.8 ps in every mode (+28.5 ps at SS, +15.6 ps at TT) | sign-off slack |
| hclk setup at SS | 2.5 ns (400 MHz), 75 ps uncertainty | +468.6 ps in `func` and `rim_off`, +7,248 ps in `shift` | sign-off slack |
| hclk hold at FF | 8 ps uncertainty | +14.3 ps in every mode (+39.3 ps at SS) | sign-off slack |
| Paths between the clocks | one clk_core period | +407.0 ps at SS in `func`, +849.7 ps in `rim_off` and `shift` | sign-off slack |
| Port budgets | samples 500 ps in, reports 470 ps out, AHB-Lite 1,000 ps each way | held by the constraints, port skew at most 16.2 ps | sign-off sdc and clocks |
| clk_core insertion delay | at most 350 ps | 271.2 ps at SS, 187.9 ps at FF (1.1: 271.0 and 187.7) | `make eco-checks` (clock report) |
| clk_core skew | at most 80 ps | 35.9 ps at SS, 32.6 ps at FF (1.1: 35.6 and 32.5) | `make eco-checks` (clock report) |
| SLVT cells | at most 25% | 7.0% | `make vt-share` |
| Utilization | 54% | 54.43% (cells, taps and SRAMs over the core) | `make routed-floorplan` |
| Outline | 1.4:1 rectangle, die area 31,000 to 31,100 um2 | 208.656 x 149.04 um (1.400), 31,098 um2 | sign-off goals, floorplan check |
| Routing layers | signals on M1 to M7, M8 and M9 for power | no signal wire above M7 | sign-off routing |
| Static IR drop, each rail | 3% at 1.25 times peak power, so 2.4% at peak | VDD_AO 0.76%, VDD_RIM 1.20%, VSS 1.14% at 51.6 mW (estimate: SRAMs at 1.0 and 0.7 mW) | sign-off ir |
| Throughput | at most 264 cycles a pass | 256 cycles a pass, 65,536 cycles a window at 8 columns | sign-off goals, `test=sustained` |
| Size | about 50,000 placed cells | 51,238 placed (504 spares, 7 of them used by the change), 44,266 synthesized (44,050 for the patched RTL) | sign-off placement and size |
| DRC and LVS | clean | clean, 0 router violations (the kit has no antenna rules) | sign-off drc, lvs, routing |
| Coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 100% (699 lines, 306 branches of the patched RTL), 90% and 100%; the three survivors caught by `make survivors` | sign-off coverage, mutants |
| Scan shift | every chain, in one domain and clock | 8 chains intact, `pwr_req` high throughout; the LOST flop on no chain | `make eco-checks` (scan shift) |
| Power sequencing | no always-on output or AHB-Lite read unknown | 0 unknown in 26,916 checks, ID 0x5249_4402, LOST set by 2 drops and cleared by its transfer | `make eco-checks` (power sequencing) |
| Power intent | every switched output clamped in the always-on region | 77 outputs clamped, every cell and spare on its domain's rails, the 7 used spares on VDD_AO | `make eco-checks` (power intent) |
| Spare cells | a group within about 20 um of every cell, about 1% of the cells (release 1.1) | 42 groups, 504 cells (0.98%), farthest cell 19.0 um; 7 used, 497 still tied | `make eco-checks` (spare check) |
| Metal-only change (release 1.2) | no cell added, removed, moved or resized; only the changed nets routed again; untouched layers as in 1.1 | 0 cells added, removed, moved or resized, 16 nets routed again, M6 to M9 and V5 to V8 unchanged | sign-off frozen and goals of `rid_eco1` |
| Paths of the change | those of the specification | into the LOST flop +366.2 ps (SS) and +44.4 ps hold (FF); `rpt_data[47]` +447.6 ps of its 470 ps budget; `ahb_hrdata[1:0]` +468.6 ps | sign-off slack of `rid_eco1` |

The slack of each clock in each mode at SS and FF is tabled in the
integration notes (Integration notes for rid, Sign-off status).

## Status

| Design | Release | Closed | Open | Figures from |
|---|---|---|---|---|
| `rid` (8 columns) | 1.2, commit 11f803a, tag `v1.2`, signed off as `rid_eco1` (1.1 is commit a1f6152, tag `v1.1`; 1.0 is commit 4c2b717, tag `v1.0`) | SIGNOFF PASS rid_eco1 and SIGNOFF PASS rid (its start, release 1.1's layout) under the release bars, own checks, change list, spare check, view, power-intent and one-library checks of the changed layout; again with the release digests and the testbench that the lock now holds in the grade's release run (run 39) | the estimates and weaknesses listed below; `rid16` lacks LOST | run 29 (commit 11f803a), equal in run 27 (record of `rid_eco1`, commit afde2b0), for `rid` run 24, and run 39 (`make signoff` from a clean checkout of commit 93624d1: both pass with the release digests) |
| `rid16` (16 columns) | 1.0, commit 644787d, tag `rid16-v1.0` | SIGNOFF PASS rid16 under the release bars with the die-area goal, own checks, view, power-intent and one-library checks; repeated with its release layout on the sources of `rid` 1.1 and in the grade's release run (run 39) | the estimates listed under Derivative rid16 | run 20 (commit 644787d), equal in run 19 (record, sources of 30f849f), run 26 (sources of 39465cc), run 28 (sources of ef397b0 and 16833f3, after `rid` 1.2), run 33 (clean checkout of e448af6) and run 39 (clean checkout of 93624d1, same digest) |
| `rid_950mhz` (8 columns, 950 MHz) | 1.0.1, tag `rid_950mhz-v1.0.1`, signed off from a clean checkout of commit 8d7bab0; the layout and its digests are those of 1.0 (commit eddd06f, tag `rid_950mhz-v1.0`) | SIGNOFF PASS rid_950mhz under the release bars in the modes `func`, `rim_off` and `shift` at SS, TT and FF: slack, clocks, power, IR, DRC, LVS, equivalence, the goals with the die area, the bench, gate-level simulation of both netlists, coverage, mutants and all 12 faults; the own checks, the busy-bit sweep at four periods, and the hand-off views with the view, power-intent and one-library checks beside `rid` and `rid16` (runs 39 and 41) | the estimates listed for `rid` | run 41 (release run of 1.0.1, commit 8d7bab0, the digests of run 32), run 39 (release run of 1.0, commit 93624d1), run 38 (commit 0c290db), run 34, run 32 (layout from the sources of commit 07a8fe8) and run 31 (synthesis and placement) |
| `rid_lp` (8 columns, 850 MHz, clock-gated) | candidate, no release; layout of commit c282f95 | SIGNOFF PASS rid_lp in the modes `func`, `rim_off` and `shift` at SS, TT and FF, with 32.672 mW at the peak interval against the goal of 33 mW; the own checks, the RTL proof against release 1.2, 13 faults, the hand-off views with the view and power-intent checks (runs 43 and 44) | the die-area goal, the one-library check, and the estimates of `rid` (see Low-power derivative rid_lp below) | run 44 (sign-off of the layout of commit c282f95), run 43 (first whole sign-off), run 42 (power table of release 1.2, synthesis, outline and the passes of the tree) |

The project's list of open items is empty: no item of sign-off stands open
at any level. The testbench's busy bounds of COMMIT and CLEAR follow the two
clock periods since the lock took the mend of commit 2c09939 (`tb/rid_tb.sv`
lines 1264 to 1311), which the project copied in commit 0c290db. Before
that, from commit 3b9a80d, the project held the earlier locked testbench,
whose constants fail the grade's `test=regs` at 1.052 ns, and the grade's
six items stood in `tb/pending` (run 37). With the mended testbench the
grade passed every item (run 38), its rows left the list, and the release
run (run 39) signed off every level from a clean checkout. The rest of this
section is that of `rid`; the derivative `rid16` and the speed grade have
their own below.

Release 1.2 is signed off as the level `rid_eco1`. Its layout is release
1.1's routed database with seven always-on spares joined and 16 nets routed
again on M2 to M4, made by a scripted stage (`make eco-layout`); no cell was
added, removed, moved or resized, and M6 to M9 with their vias are those of
release 1.1. Sign-off's frozen check holds that, its equivalence check proves
every register of the changed netlist against the resynthesized patched RTL,
and the own checks, the spare check, the view check, the power-intent check
and the one-library check with `rid16`'s views passed on the changed layout.
The release notes (Release notes of rid, Release 1.2) give the change list,
the layers touched and why, the figures against release 1.1 and how to
rebuild both. The frozen RTL, testbench and scripts of release 1.1 are
unchanged, so `make` rebuilds 1.1's routed database, the change's start, with
the digests of its release, and `rid16` keeps its release 1.0 layout and
function (run 28). The CI command (`make ci`), which now runs `rid_eco1`'s
function checks in a third lane, passes in a fresh clone with no home folder
in 421 s (17 passed, 0 failed, commit 2f29003).

Release 1.1 is signed off in its own right, as the next paragraphs say.

Release 1.1 is signed off. A clean checkout of commit a1f6152 ran
`make signoff` in 39 minutes, and `signoff run signoff/rid.toml
--release` passed every check in the modes `func`, `rim_off` and `shift` at
the SS, TT and FF corners, with `signoff/pending` empty and all 11 faults of
the project's own checks caught. The own checks, the spare check, the
hand-off view check, the power-intent check and the one-library check with
`rid16`'s views passed on the same layout. Its routed DEF and database have
the digests of the record run's, built in another folder, so the layout
rebuilds exactly from the committed files. The release notes (Release notes
of rid, Release 1.1) say what changed from release 1.0, set the bump sites
and figures of the two against each other, and explain each figure that
moved. Release 1.1 leaves the RTL, the constraints, the UPF and `rid16`
unchanged: `rid16`'s layout rebuilt at this commit has the routed DEF of its
release. The CI command (`make ci`), which also checks `rid16`, passes in a
fresh clone in about 6 minutes (373 s for commit a1f6152, with no home folder).

The RTL was frozen at commit 1d5a565, with 8 columns (the first synthesis gave
60,853 cells at 16 columns and 44,303 at 8, so 8 comes nearest the planned
50,000 placed cells). The outline that 54% utilization gives the frozen
netlist is 208.656 x 149.04 um, as the section RTL freeze of the plan of rid
derives it, and the specification's limits hold it as a goal on the die area.
One change followed the freeze, for design review row L3: a core reset now
closes the clamps and resets the switched domain in its first cycle
(6573db3).

These points are open or rest on estimates:

- The SRAMs are the PDK's abstract macros. They have a typical-corner timing
  view only and no layout, so every figure through them is an estimate, and
  they must be replaced by real memories of the same outline and pins.
- Three mutants of the draw survive in sign-off's own count (a clamp of the
  window start pulse stuck open, the switched clock gate's test enable stuck
  at 0 and the last column's move bit stuck at 0). No port shows them, and
  sign-off's testbench may not look inside the block, so its count stays at
  90% and 100% against the bars of 85% and 70%. The survivor testbench
  (`make survivors`) catches each of them on the RTL through checks inside
  the block, and sign-off's faults check plants each one to show it.
- `rid16` lacks LOST and reads ID 0x5249_4401 until a layout of its own
  takes the change.
- The LOST flop of release 1.2 is a spare on no scan chain, so scan tests
  neither it nor its next-state gates nor the LOST input of the NAND2 at
  `rpt_data[47]`; only functional tests reach them.
- Sign-off's DRC draws 63 of 315 windows. Eleven draws on release 1.2's
  layout (run 27 and the drc check with seeds 1 to 10, the last seven in
  run 30) held 177.2 of the 319.2 um of the changed wire, the ID side whole,
  but never the window of the LOST gates. The drc check alone with seeds 11
  to 30 (run 40) passed every draw, and seed 27 drew that window (x 198.4 to
  207.6 um, y 29.2 to 40.4 um) with the five nets of the LOST gates whole, on
  the work tree's GDS and on the release run's: no judged marker. Seeds 4 to
  30 together held 303.9 um; 15.3 um of the drop net `u_ao/_09632_` lie in
  no drawn window, and only the router's and sign-off's routing checks read
  them.
- The change touched M5 and V4 by taking out the old wiring of four tapped
  nets that the router routed again on M2 to M4; nothing new lies there. The
  inverter that drove `rpt_data[47]`'s port buffer stays in place with its
  output open. DROPPED's saturation is reached in no simulation.
- The sign-off command does not judge the UPF, which supply a cell is on, or
  behaviour with a domain off. The floorplan check, the power-intent check
  (`make handoff-power`) and the power-sequencing run cover these.
- Sign-off counts the SRAMs' power from their abstract Liberty views and adds
  the specification's estimates of 1.0 and 0.7 mW each on top (26.3 mW for the
  eight), so the drop figures are on the safe side.
- LVS traced metal and vias to the cells' pins without extracting devices,
  and 527 of 31,006 compare points of the netlist proof of release 1.2 rest
  on 20,000 random cycles (523 of 31,003 for release 1.1; run 29).

## Derivative rid16

`rid16` is the same RTL with the planned 16 columns, on an outline of its
own: a window takes 128 passes, 32,896 cycles, half the 65,536 of `rid`. Its
top (`rtl/rid16.sv`) is `rid.sv` with another module name and `COLUMNS` = 16,
written by `scripts/derive_top.py`, so every instance keeps its name in `rid`
and one flow, one set of constraints and one UPF serve both. Its layout cell
and views are named `rid16`. `make signoff DESIGN=rid16` builds it in
`build/rid16/` and signs it off against `signoff/rid16.toml`; the plan's
section Derivative rid16 derives its outline and explains what differs.

![Routed layout of rid16](runs/rid16_layout.png)

Release 1.0 of `rid16` (commit 644787d, tag `rid16-v1.0`) is signed off.
Its figures come from its release run, a `make signoff DESIGN=rid16` from a
clean checkout of that commit with an empty build folder (run 20, 29
minutes), which ended `SIGNOFF PASS rid16: 30 passed` under the release bars
with the die-area goal, `signoff/pending` empty, all 9 faults caught, and the
own checks, the view check, the power-intent check and the one-library check
passing on the same layout. They equal those of run 19 (`--record`, sources
of commit 30f849f), which renewed the rows of `rid16` in `runs/signoff.csv`
with the same values, and of run 17. The release notes (Release notes of
rid16) say what the release holds and how to
rebuild it. After `rid`'s release 1.1 changed the shared flow, `make signoff
DESIGN=rid16` passed again under the release bars with the record of its rows,
on the layout of its release 1.0 (the same routed DEF), with 11 faults caught:
its 9 and the two survivor faults (run 26). Every target is the specification's, as for `rid`. The record
(`runs/signoff.csv`) holds the figures of both designs, a row for each name
and figure, and each design's `--record` run renews only its own rows.

Both blocks' views stand in one library: `make handoff-library DESIGN=rid16`
(part of `make handoff DESIGN=rid16`) reads every view of both, times both
blocks' abstracts and timing views of each corner in one run against each
alone, and reads both GDS files into one layout, and it fails on a name that
means two things or a view that names the other block. The integration notes
(Integration notes for rid, One library and Choosing between rid and rid16)
give what it checks and set the two blocks against each other.

| Target | Required | Measured | Measured by |
|---|---|---|---|
| clk_core setup at SS | 1.176 ns (850 MHz), 35 ps uncertainty, 5% OCV | +28.6 ps in `func` and `rim_off`, +7,041 ps in `shift` | sign-off slack |
| clk_core hold at FF | 8 ps uncertainty | +7.8 ps in every mode (+28.1 ps at SS, +15.4 ps at TT) | sign-off slack |
| hclk setup at SS | 2.5 ns (400 MHz), 75 ps uncertainty | +487.2 ps in `func` and `rim_off`, +7,262 ps in `shift` | sign-off slack |
| hclk hold at FF | 8 ps uncertainty | +12.5 ps in every mode (+34.7 ps at SS) | sign-off slack |
| Paths between the clocks | one clk_core period | +396.9 ps at SS in `func`, +776.5 ps in `rim_off` and `shift` | sign-off slack |
| Port budgets | those of `rid` | held by the constraints, port skew 14.1 ps | sign-off sdc and clocks |
| clk_core insertion delay | at most 350 ps | 285.9 ps at SS, 192.1 ps at FF | `make clock-report DESIGN=rid16` |
| clk_core skew | at most 80 ps | 40.3 ps at SS, 28.1 ps at FF | `make clock-report DESIGN=rid16` |
| SLVT cells | at most 25% | 6.1% | `make vt-share DESIGN=rid16` |
| Utilization | 54% | 54.17% | sign-off placement |
| Outline | 1.4:1 rectangle, die area 36,400 to 36,550 um2 | 226.044 x 161.46 um (1.400), 36,497 um2 | sign-off goals, floorplan check |
| Routing layers | signals on M1 to M7, M8 and M9 for power | no signal wire above M7 | sign-off routing |
| Static IR drop, each rail | 2.4% at peak | VDD_AO 0.41%, VDD_RIM 1.36%, VSS 1.20% at 61.6 mW (estimate: SRAMs at 1.0 and 0.7 mW) | sign-off ir |
| Throughput | at most 264 cycles a pass, 16 columns | 257 cycles a pass, 32,896 cycles a window | sign-off goals, `test=sustained` |
| Size | about 70,000 placed cells | 69,291 placed, 60,493 synthesized | sign-off placement and size |
| DRC and LVS | clean | clean, 0 router violations | sign-off drc, lvs, routing |
| Coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 100%, 93% and 100% | sign-off coverage, mutants |
| Scan shift | every chain | 8 chains intact | `make scan-shift DESIGN=rid16` |
| Power sequencing | no always-on output or AHB-Lite read unknown | 0 unknown in 25,430 checks | `make power-seq DESIGN=rid16` |
| Power intent | every switched output clamped in the always-on region | 77 outputs clamped, every cell on its domain's rails | `make handoff-power DESIGN=rid16` |

A pass takes 257 cycles at 16 columns, not 256: a pass of L lags takes
256 + L - 1 broadcast cycles (the plan, Schedule and throughput), which the
limit of 264 allows. The per-clock slack in each mode is tabled in the
integration notes (Derivative rid16).

Open for `rid16`:

- Two mutants of the draw survive in sign-off's count, the clamp of the
  window start pulse stuck open and the clock gate's test enable stuck at 0,
  as in `rid`, for the reasons given there. `make survivors DESIGN=rid16`
  catches both on the RTL, and its sign-off plants each as a fault. A third, a bit of one correlator column's port-2 term
  that exists only at 16 columns, survived run 16; the testbench run
  `test=rounding` now catches it.
- The estimates of `rid` apply the same way: abstract SRAMs, DRC on a draw of
  windows (79 of 391), LVS without devices, and 520 of 40,813 compare points of
  the netlist proof on random cycles.
- The one-library check shows that the two blocks' views load and time
  together as they do alone; it judges no chip-level timing, power or
  layout rule, which the chip's own sign-off must do with both blocks placed.

## Speed grade rid_950mhz

`rid_950mhz` is release 1.2's function (LOST in `rpt_data[47]`, ID
0x5249_4402) with `clk_core` at 950 MHz (1.052 ns), in a layout of its own.
Every other target of `rid` stands. Its top is release 1.2's patched `rid.sv`
under the grade's name, in a copy of the patched sources (`make
grade-sources`), so every instance keeps its name in `rid`. Its constraints
(`constraints/rid_950mhz/`) set the period and read `rid`'s. `make ...
DESIGN=rid_950mhz` builds it in `build/rid_950mhz/` and signs it off against
`signoff/rid_950mhz.toml`, which `make grade-config` holds to `rid_eco1`'s
configuration. The plan's section Speed grade rid_950mhz derives its timing
budget, closure plan, power and outline.

![Routed layout of rid_950mhz](runs/rid_950mhz_layout.png)

No RTL changed. Synthesis against 1.052 ns that counts the 5% OCV derate,
aims at 95% of the period and builds at high effort gave 43,506 cells, placed
at +11.0 ps at SS (run 31). The first full pass (run 32) ran `rid`'s flow
unchanged to the GDS, and every check of the layout passed in every mode at
SS, TT and FF. The release notes (Release notes of rid_950mhz) set the
grade's figures against release 1.2's.

Release 1.0 of the grade (commit eddd06f, tag `rid_950mhz-v1.0`) is signed off. Its
release run, `make signoff` from a clean checkout of commit 93624d1 with an
empty build folder under the release bars, rebuilt every level and ended
SIGNOFF PASS rid_950mhz with 30 items, the layout digests of run 32 and the
list of open items empty, and SIGNOFF PASS for `rid`, `rid_eco1` and
`rid16` with the digests of their releases (run 39). The own checks and the
hand-off views with their checks passed at each level.

That release run did not repeat from a clean checkout on another machine: a
fresh clone of commit 46ba28d signed off `rid`, `rid_eco1` and `rid16`, but the
grade's fault `smp_ready_unclamped` ran into sign-off's time-out of 60 minutes.
The power-sequencing testbench waited for `smp_ready` after the second
power-up without a bound, with 200 us of simulated time as its only stop, and
whether the unclamped `smp_ready` came back there depended on the order of
events that the simulator takes on several threads. Release 1.0.1 (tag
`rid_950mhz-v1.0.1`) changes only that check and documents: every wait now has
a bound and names its phase, the first unknown value ends the run, the time
limit is 20 us and the run takes the simulator on one thread with its repeat
option. Its release run, `make signoff` from a fresh clone of commit 8d7bab0
with an empty build folder, ended SIGNOFF PASS for all four levels with the
release digests of each, and the fault took 3 s (run 41). The layout and its
digests are those of 1.0.

STATUS.COMMIT_BUSY and CLEAR_BUSY clear through a handshake to `clk_core`
and back, so their length follows the ratio of the clocks: 13 to 21 `hclk`
cycles at 850 MHz and 12 to 21 at 950 MHz. The interface document derives
both bounds from the two periods (Interface of rid, Status snapshot and
CLEAR), the testbench computes them from the periods it runs at, and `make
busy-range` measures them over the clock phase at 1.176, 1.052, 0.95 and
1.40 ns. The testbench that the lock held before had the constants 13 and
21, which failed the grade's `test=regs`; runs 32 to 37 tell that story.

| Target | Required | Measured (runs 32, 38 and 39) | Measured by |
|---|---|---|---|
| clk_core setup at SS | 1.052 ns (950 MHz), 35 ps uncertainty, 5% OCV | +19.3 ps in `func` and `rim_off` (lane 1's partial product), +6,945 ps in `shift` | sign-off slack |
| clk_core hold at FF | 8 ps uncertainty | +5.8 ps in every mode (+29.6 ps at SS) | sign-off slack |
| hclk setup and hold | 2.5 ns, 75 ps and 8 ps uncertainty | +421.6 ps setup at SS, +11.2 ps hold at FF | sign-off slack |
| Paths between the clocks | one clk_core period | +295.7 ps at SS in `func`, +680.0 ps in `rim_off` and `shift` | sign-off slack |
| Placed timing at SS | within 5% of the period (-53 ps) | +11.0 ps, no failing endpoint | `make layout-timing` (run 31) |
| clk_core insertion delay and skew | at most 350 ps and 80 ps | 282.2 and 46.7 ps at SS, 189.7 and 34.6 ps at FF | `make clock-report` |
| SLVT cells | at most 25% | 5.2% | `make vt-share` |
| Utilization and outline | 54%, 1.4:1, die area 31,250 to 31,400 um2 | 54.22%; 209.412 x 149.58 um (1.400), 31,324 um2 | `make routed-floorplan`, sign-off goals (run 34) |
| Static IR drop, each rail | 2.4% at peak | VDD_AO 0.72%, VDD_RIM 1.49%, VSS 1.27% at 58.15 mW (estimate: SRAMs at 1.12 and 0.79 mW) | sign-off ir |
| Throughput | at most 264 cycles a pass, 8 columns | 256 cycles a pass | sign-off goals |
| DRC and LVS | clean | clean, 0 router violations | sign-off drc, lvs, routing |
| Scan, power sequencing, power intent | as `rid` | 8 chains intact; 0 unknown in 26,507 checks at 1.052 ns with LOST and the ID read; 77 outputs clamped | `make scan-shift`, `make power-seq`, `make handoff-power` |
| Coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 100% (699 lines, 306 branches), 90% and 100%; the three survivors caught by `make survivors` | sign-off coverage, mutants (runs 38 and 39) |
| Busy bits of COMMIT and CLEAR | the derived bounds, 12 to 21 `hclk` cycles at 1.052 ns | 12 to 21 over 200 phases of 64 writes each; `test=regs` in the bench and on both netlists | `make busy-range` (run 34, again at commit 0c290db), sign-off bench and gatesim (runs 38 and 39) |

Open for `rid_950mhz`:

- No item of sign-off stands open, and the list of open items is empty.
- The estimates of `rid` apply the same way: the SRAMs are abstract macros
  with typical-only timing views (their power the scaled estimates of 1.12
  and 0.79 mW each), DRC runs on a draw of windows (63 of 315), LVS traces
  metal and vias without extracting devices, and 534 of 31,006 compare
  points of the netlist proof rest on 20,000 random cycles (run 32).
- In `rid` 1.2's layout, 15.3 um of the drop net `u_ao/_09632_` lie in no
  DRC window drawn so far; the LOST group's window was drawn by seed 27 and
  passed (run 40). In the grade the flow places and routes the LOST logic
  like any other.
- `rid16` lacks LOST and reads ID 0x5249_4401 until a layout of its own
  takes the change.
- Software cannot tell the grade from `rid` 1.2 by ID or CONFIG.

## Low-power derivative rid_lp

`rid_lp` is release 1.2's function (LOST in `rpt_data[47]`, ID 0x5249_4402),
bit for bit at the ports, at 850 MHz with its SRAMs and idle registers
clock-gated, on `rid`'s outline. Its sources are release 1.2's patched copy
with `lp/sram_clock_gate.patch`, which gates each macro's clock with its chip
enable (`make DESIGN=rid_lp lp-sources`); synthesis gates the registers'
existing load enables, and the clock hook (`flow/gated_tree.tcl`) puts every
other register behind a gate that stays open and builds the tree below the
taps by structure. `make lp-proof` proves its RTL equal to release 1.2's at
every register and port. It is a candidate: `make DESIGN=rid_lp signoff`
signs it off without the release bars, and `make signoff` leaves it out. The
plan's section Low-power derivative rid_lp derives it, and its release notes
(Release notes of rid_lp) set its figures against release 1.2's.

![Routed layout of rid_lp](runs/rid_lp_layout.png)

| Target | Required | Measured (runs 43 and 44) | Measured by |
|---|---|---|---|
| Power at the peak interval | at most 33 mW, SRAM estimates included | 32.672 mW (release 1.2: 51.593 mW) | sign-off power and goals |
| Power by class | | SRAM abstracts 3.782, estimates 6.800, flops 9.559, gates 3.270, clock buffers 2.594, other 6.667 mW | `make power-table POWER_LEVEL=rid_lp` |
| Energy of one window | | 2,262.2 nJ, 29.35 mW mean (release 1.2: 3,726.9 nJ) | `make power-table` |
| clk_core setup at SS | 1.176 ns, 35 ps uncertainty, 5% OCV | +42.7 ps in `func` and `rim_off`, +800.8 ps in `shift` | sign-off slack |
| clk_core hold at FF | 8 ps uncertainty | +7.3 ps in every mode | sign-off slack |
| Clock-gating checks | | +219.2 ps setup at SS, +48.6 ps hold at FF over 1,058 gate enables | the project's run of the routed netlist (run 44) |
| clk_core insertion delay and skew | at most 350 ps and 80 ps | 304.9 and 59.4 ps at SS, 207.5 and 45.7 ps at FF | `make clock-report DESIGN=rid_lp` |
| SLVT cells | at most 25% | 11.0% | `make vt-share DESIGN=rid_lp` |
| Utilization and outline | 54%, 1.4:1 | 53.78%; 208.656 x 149.04 um, 31,098.1 um2 | `make routed-floorplan DESIGN=rid_lp` |
| Static IR drop, each rail | 2.4% at peak | VDD_AO 0.52%, VDD_RIM 0.92%, VSS 0.69% at 32.7 mW | sign-off ir |
| Throughput | at most 264 cycles a pass, 8 columns | 256 cycles a pass | sign-off goals |
| DRC and LVS | clean | clean, 0 router violations | sign-off drc, lvs, routing |
| Coverage and mutants | 90% lines and branches, 85% and 70% | 100% and 100%, 86.7% and 100%; the four survivors caught by `make survivors DESIGN=rid_lp` | sign-off coverage, mutants |
| Equality with release 1.2 | every register and port | 532 registers (10,032 bits), 8 outputs, 32 macro pins; each SRAM gate on its macro's chip enable | `make lp-proof` |
| Scan, power sequencing, power intent | as `rid` | 8 chains intact through the gated flops; 0 unknown in the power-sequencing run; 77 outputs clamped | `make scan-shift`, `make power-seq`, `make handoff-power` |

Open for `rid_lp`:

- The die-area goal is not yet in the limits; the outline is 208.656 x
  149.04 um (31,098.1 um2).
- The one-library check of its views beside those of the released levels did
  not run.
- The SRAM abstracts charge a disabled macro's clock edge at the full access
  energy, so the macros' saving (15.67 of the 18.92 mW) is larger in the model
  than with real memories; the registers and the tree save 2.75 mW.
- 800 configuration flops and the registers without an enable stay clocked in
  the peak interval (2.13 mW of idle flops).
- The estimates of `rid` apply: abstract SRAMs, DRC on a draw of windows, LVS
  without devices, 529 of 31,014 compare points of the netlist proof on
  random cycles.

## Build and test

You need the installed tools of this machine: the `signoff` command, which is
the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Verilator, Python 3 with NumPy, and the team's synthesis, place-and-route,
simulation and equivalence tools, whose versions and steps are listed in
[tools/README.rst](tools/README.rst). pytest comes from PyPI. Make `build/` a
link to a folder outside the checkout (for example under `/var/cache`) before
the first run if you want results to survive a new clone.

| Command | What it does |
|---|---|
| `make ci` | the test command: for `rid`, model tests, case check, sign-off's lock, design, bench, coverage and mutants checks, the survivor testbench, the flow through placement with its constraint and floorplan checks, equivalence of the placed netlist and the early sign-off; side by side, for `rid16`, the check of its derived top, sign-off's lock, design and bench checks, the survivor testbench, its flow through placement with the constraint and floorplan checks, and its early sign-off and, in a third lane, the patched sources of release 1.2 with sign-off's lock, design, bench, coverage and mutants checks of `rid_eco1`, its survivor testbench and the configuration comparison; and in a fourth lane, for `rid_950mhz`, the comparison of its configuration with `rid_eco1`'s, the busy-bit sweep at four periods (`make busy-range`), sign-off's lock, design and bench checks at 1.052 ns, its flow through placement with the constraint and floorplan checks, the equivalence of its placed netlist and its early sign-off; and in a fifth lane, for `rid_lp`, the comparison of its configuration with `rid_eco1`'s, the RTL proof against release 1.2, its survivor testbench, sign-off's lock, design and bench checks, its flow through placement with the constraint and floorplan checks, the equivalence of its placed netlist and its early sign-off (about 10 minutes in all); the source copies that lanes share are made before the lanes start; `rid16`'s coverage, mutants and everything after placement run in its `make signoff`, and the grade's coverage, mutants and survivor testbench are those of `rid_eco1`'s lane, which runs the same RTL and bench |
| `make` | every result from the committed files: model, cases, bench, synthesis, equivalence and the layout to GDS |
| `make signoff` | every released level in turn (`rid` with its change, `rid16`, `rid_950mhz`), each even when one before fails; for each, `make` and the hand-off views, then the whole sign-off under the release bars (`--release`), the project's own checks (`make checks`) and the IR maps and power-intent check (`make handoff`); for `rid` it then builds release 1.2 and runs `rid_eco1`'s whole sign-off, its start, configuration and change-list checks and `make eco-checks`. With `DESIGN=` on the command line it takes that level alone |
| `make checks` | scan shift through every chain, the four-state power-sequencing run of the final netlist, clk_core insertion delay and skew, the SLVT share, the floorplan check of the routed layout (`make routed-floorplan`), the spare check (`make spare-check`) and the survivor testbench (`make survivors`) |
| `make spare-table SPARE_RUN=N` | writes the spare table of the integration notes (`doc/spare_groups.inc`) from the routed layout of run N |
| `make handoff` | GDS, LEF abstract with both rails' bumps, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, SDC per mode, UPF and an IR map per rail, in `build/rid/handoff/`, with the view agreement and power-intent checks |
| `make ir-pictures`, `make bump-table`, `make rail-power` | the small IR maps in `runs/` from the last sign-off run, the bump table of the integration notes, and the power of each rail over the peak interval of the last sign-off run |
| `make handoff-library` | the one-library check of `rid`'s and `rid16`'s views (the other design's are built first by its own make): names, a timing run of each corner with both and with each alone, and both GDS files in one layout |
| `make eco-layout` | release 1.2: applies the patches of `eco/` to a copy of the sources (`make eco-sources`), synthesizes the patched RTL (`make eco-synth`), checks that release 1.1's routed database has its digests (`make eco-start`), and runs the change's layout stage on it into `build/rid_eco1/` |
| `make eco-checks` | the own checks, the spare table and the hand-off views and checks of release 1.2's layout; `make eco-change-list` holds the change list to the committed one, `make eco-config` holds the change's sign-off configuration to `rid`'s, and `make eco-drc-windows` and `make eco-picture` report the DRC windows and draw the change |
| `make ... DESIGN=rid16` | any of these for the derivative `rid16`, in `build/rid16/` (for example `make signoff DESIGN=rid16`) |
| `make ... DESIGN=rid_950mhz` | any of these for the speed grade, in `build/rid_950mhz/`; `make grade-config` compares its configuration with `rid_eco1`'s, and `make busy-range` measures the busy bits over the clock phase at 1.176, 1.052, 0.95 and 1.40 ns against the bounds of `scripts/busy_bounds.py`, and after core resets |
| `make ... DESIGN=rid_lp` | any of these for the low-power derivative, in `build/rid_lp/`; `make DESIGN=rid_lp signoff` signs it off without the release bars, `make lp-config` compares its configuration with `rid_eco1`'s, and `make lp-proof` proves its RTL equal to release 1.2's |
| `make power-table POWER_LEVEL=L` | the power of level L at the peak interval by class and unit, its idle flops and the energy of one window, from its last sign-off output |
| `make derived-top` | writes `rtl/rid16.sv` from `rtl/rid.sv`; CI checks that the committed copy is current |
| `bash tests/run_columns.sh` | the testbench on the RTL built at 16 and 24 columns |

`make ci` passes in a fresh clone of commit 67c43f6 with no home folder: 30
passed, 0 failed, in 491 s for the steps (492 s with the installs; 589 s at
commit 03c6971).
Sign-off's lock item passes in every lane, and every sign-off step ends
SIGNOFF PARTIAL with nothing open. Each lane's verdict in that run:

| Lane | Steps | Verdict |
|---|---|---|
| `rid` | model, cases, ci-bench, survivors, place-ci, check-floorplan, equiv-placed, early | 8 passed |
| `rid16` | derived top, ci-bench, survivors, place-ci, early | 5 passed |
| `rid_eco1` | eco-sources, eco-ci, survivors, eco-config | 4 passed |
| `rid_950mhz` | grade-config, busy-range, ci-bench, place-ci, equiv-placed, early | 6 passed |
| `rid_lp` | lp-config, lp-proof, survivors, ci-bench, place-ci, equiv-placed, early | 7 passed |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the ports and registers (`interface.rst`), the review findings (`design_review.rst`), the integration notes (`integration.rst`) and the release notes of each design (`release.rst`, `release_rid16.rst`, `release_rid_950mhz.rst`, `release_rid_lp.rst`) |
| `rtl/` | the SystemVerilog RTL, one module a file |
| `model/` | the bit-exact reference model, which writes `tests/cases/` |
| `tb/` | the self-checking testbench (equal to its locked copy), the project's own SRAM models and, while an item stands open, the list of open items `tb/pending` (none now) |
| `constraints/`, `upf/` | the SDC of the modes `func`, `rim_off` and `shift` (the speed grade's in `constraints/rid_950mhz/`, which set the period and read `rid`'s), and the power intent |
| `flow/` | the floorplan generator, the layout hooks, the hand-off scripts and the layout stage of release 1.2 (`flow/eco/`) |
| `signoff/`, `designs/` | the sign-off configurations of `rid`, `rid16`, `rid_eco1`, `rid_950mhz` and `rid_lp`, the locked limits, and the design files of `rid16`, `rid_eco1`, `rid_950mhz` and `rid_lp` (that of `rid` is `design.json`) |
| `eco/` | release 1.2: the patches of the RTL and the testbenches, the digests of its start and its committed change list |
| `lp/` | `rid_lp`: the patch of the SRAM wrappers and, in `lp/tests/`, of the survivor testbench |
| `runs/` | the table and records of the layout and sign-off runs, the layout picture and the IR map of each rail |
| `tests/`, `scripts/`, `mk/` | the project's own checks and their make targets |
| `tools/` | everything that names the team's four tools |

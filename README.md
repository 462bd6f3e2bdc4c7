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

Release 1.3 of `rid` is release 1.2's function (LOST in `rpt_data[47]`, ID
0x5249_4402) with one mend: a COMMIT whose COMMIT_BUSY is still 1 in the
last read before STATUS.CORE_RESET reads 1 now completes after the core
reset, where every earlier release could lose it (Release notes of rid,
Release 1.3). It is made as release 1.2 was. `make` builds `rid`'s routed
database from `rtl/` (release 1.1's function with the mend), signed off as
the level `rid`, and a scripted stage (`make eco-layout`) joins LOST and the
new ID on that database's spare cells in metal alone, signed off as the
level `rid_eco1`: no cell added, removed, moved or resized, 17 nets routed
again on M2 to M4, and M6 to M9 with their vias as in `rid`'s database.

The figures are `rid_eco1`'s in its release run (run 47), with `rid`'s where
the change leaves a figure alone. That run, `make signoff` from a clean
checkout of commit 9d2a5fb with an empty build folder, ended SIGNOFF PASS
under the release bars for `rid` (30 items) and `rid_eco1` (31). The speed
grade's release run (run 50), `make signoff` from a clean checkout of commit
7fa377f, rebuilt every level with the same digests and ended SIGNOFF PASS at
all four: `rid` (30), `rid_eco1` (31), `rid16` (30) and `rid_950mhz` (30),
with the same figures but for run times. Every target is the specification's.

| Target | Required | Measured | Measured by |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 1.176 ns (850 MHz), 35 ps uncertainty, 5% OCV | +45.5 ps in `func` and `rim_off`, +7,012 ps in `shift` | sign-off slack |
| clk_core hold at FF | 8 ps uncertainty | +6.0 ps in every mode (+26.0 ps at SS, +15.8 ps at TT) | sign-off slack |
| hclk setup at SS | 2.5 ns (400 MHz), 75 ps uncertainty | +468.3 ps in `func` and `rim_off`, +7,263 ps in `shift` | sign-off slack |
| hclk hold at FF | 8 ps uncertainty | +12.4 ps in every mode (+35.2 ps at SS) | sign-off slack |
| Paths between the clocks | one clk_core period | +338.1 ps at SS in `func`, +835.3 ps in `rim_off` and `shift` | sign-off slack |
| Port budgets | samples 500 ps in, reports 470 ps out, AHB-Lite 1,000 ps each way | held by the constraints, port skew at most 11.0 ps | sign-off sdc and clocks |
| clk_core insertion delay | at most 350 ps | 273.9 ps at SS, 186.2 ps at FF (`rid`: 273.9 and 184.5) | `make eco-checks` (clock report) |
| clk_core skew | at most 80 ps | 33.4 ps at SS, 27.8 ps at FF (`rid`: 33.4 and 26.1) | `make eco-checks` (clock report) |
| SLVT cells | at most 25% | 6.2% | `make vt-share` |
| Utilization | 54% | 54.26% (cells, taps and SRAMs over the core) | `make routed-floorplan` |
| Outline | 1.4:1 rectangle, die area 31,000 to 31,100 um2 | 208.656 x 149.04 um (1.400), 31,098 um2 | sign-off goals, floorplan check |
| Routing layers | signals on M1 to M7, M8 and M9 for power | no signal wire above M7 | sign-off routing |
| Static IR drop, each rail | 3% at 1.25 times peak power, so 2.4% at peak | VDD_AO 0.69%, VDD_RIM 1.18%, VSS 1.14% at 51.73 mW (estimate: SRAMs at 1.0 and 0.7 mW) | sign-off ir |
| Throughput | at most 264 cycles a pass | 256 cycles a pass, 65,536 cycles a window at 8 columns | sign-off goals, `test=sustained` |
| Size | about 50,000 placed cells | 50,749 placed (504 spares, 8 of them used by the change), 44,536 synthesized (44,302 for the patched RTL) | sign-off placement and size |
| DRC and LVS | clean | clean, 0 router violations (the kit has no antenna rules) | sign-off drc, lvs, routing |
| Coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 100% (699 lines, 306 branches of the patched RTL), 90% and 100%; the three survivors caught by `make survivors` | sign-off coverage, mutants |
| Scan shift | every chain, in one domain and clock | 8 chains intact, `pwr_req` high throughout; the LOST flop on no chain | `make eco-checks` (scan shift) |
| Power sequencing | no always-on output or AHB-Lite read unknown | 0 unknown in 26,916 checks, ID 0x5249_4402, LOST set by 2 drops and cleared by its transfer | `make eco-checks` (power sequencing) |
| Power intent | every switched output clamped in the always-on region | 77 outputs clamped, every cell and spare on its domain's rails, the 8 used spares on VDD_AO | `make eco-checks` (power intent) |
| Spare cells | a group within about 20 um of every cell, about 1% of the cells | 42 groups, 504 cells (0.99%), farthest cell 19.1 um; 8 used, 496 still tied | `make eco-checks` (spare check) |
| Metal-only change | no cell added, removed, moved or resized; only the changed nets routed again; untouched layers as in `rid` | 0 cells added, removed, moved or resized, 17 nets routed again, M6 to M9 and V5 to V8 unchanged | sign-off frozen and goals of `rid_eco1` |
| Paths of the change | those of the specification | within sign-off's slack in every mode, with the rest of the block | sign-off slack of `rid_eco1` |

The slack of each clock in each mode at SS and FF is tabled in the
integration notes (Integration notes for rid, Sign-off status).

## Status

| Design | Release | Closed | Open | Figures from |
|---|---|---|---|---|
| `rid` (8 columns) | 1.3, tag `v1.3`, from the release run of a clean checkout of commit 9d2a5fb; signed off as `rid_eco1` on `rid`'s routed database, which is signed off as `rid` (1.2 is commit 11f803a, tag `v1.2`; 1.1 a1f6152, `v1.1`; 1.0 4c2b717, `v1.0`) | SIGNOFF PASS rid_eco1 and SIGNOFF PASS rid under the release bars from a clean checkout, with the own checks, the change's start, configuration and change-list checks, the spare check, and the view, power-intent and one-library checks | the estimates and weaknesses listed below | run 47 (release run; `rid_eco1`'s figures lie within 2% of the record of release 1.2), run 45 (record of `rid`; the change's stages), run 50 (the same layouts and figures) |
| `rid16` (16 columns) | 1.1, tag `rid16-v1.1`, from the release run of a clean checkout of commit 9d2a5fb; 1.0 is commit 644787d, tag `rid16-v1.0` | SIGNOFF PASS rid16 under the release bars from a clean checkout with the die-area goal, own checks, view, power-intent and one-library checks | lacks LOST; the estimates of `rid` | run 47 (release run), run 46 (record), run 50 (the same layout and figures) |
| `rid_950mhz` (8 columns, 950 MHz) | 1.1, tag `rid_950mhz-v1.1`, from the release run of a clean checkout of commit 7fa377f, with the COMMIT mend (1.0.1 is commit 8a09b8e, tag `rid_950mhz-v1.0.1`; 1.0 eddd06f, `rid_950mhz-v1.0`; both without the mend) | SIGNOFF PASS rid_950mhz under the release bars from a clean checkout with the die-area goal, own checks, view, power-intent and one-library checks | the estimates of `rid` | run 50 (release run), run 49 (record) |
| `rid_lp` (8 columns, 850 MHz, clock-gated) | candidate, no release | SIGNOFF PASS rid_lp in the modes `func`, `rim_off` and `shift` at SS, TT and FF, with 32.846 mW at the peak interval against the goal of 33 mW; the own checks, the RTL proof against release 1.3 (in CI), 13 faults, the hand-off views with the view and power-intent checks | the die-area goal, the one-library check, and the estimates of `rid` (see Low-power derivative rid_lp) | run 48 |

The project's list of open items is empty: no item of sign-off stands open
at any level. The locked testbench's `test=handshakes` holds the COMMIT
that a core reset overtakes; it failed on the sources before the mend (run
45) and passes at every level on the RTL and on both netlists.

These points are open or rest on estimates, for every level unless named:

- The SRAMs are the PDK's abstract macros. They have a typical-corner timing
  view only and no layout, so every figure through them is an estimate, and
  they must be replaced by real memories of the same outline and pins.
  Sign-off counts their power from the abstract views and adds the
  specification's estimates of 1.0 and 0.7 mW each (1.12 and 0.79 mW at
  950 MHz), so the drop figures are on the safe side.
- Three mutants of the draw survive in sign-off's own count (a clamp of the
  window start pulse stuck open, the switched clock gate's test enable stuck
  at 0 and the last column's move bit stuck at 0; `rid16` has the first
  two, `rid_lp` a fourth). No port shows them, and sign-off's testbench may
  not look inside the block. The survivor testbench (`make survivors`)
  catches each of them on the RTL, and sign-off's faults check plants each.
- The ID does not tell release 1.3 from 1.2, `rid16` 1.1 from 1.0, or
  `rid_950mhz` 1.1 from 1.0.1: the mend kept each level's ID.
- `rid16` lacks LOST and reads ID 0x5249_4401.
- The LOST flop is a spare on no scan chain, so scan tests neither it nor
  its next-state gates nor the NAND2 and spare buffer that drive
  `rpt_data[47]`; only functional tests reach them. DROPPED's saturation is
  reached in no simulation.
- The change's NAND2 takes the FIFO's bit 47 from the hold buffer on that
  flop's QN, a net of the scan path that the change now also loads, since
  the QN's own net runs up to M7. The port buffer of `rpt_data[47]` and the
  inverter before it stay in place with the port buffer's output open.
  Sign-off's DRC draws 63 of 315 windows: in the release run (run 47) they
  held 125.0 of the change's 318.8 um of wire but not the window of the
  LOST gates, which the drc check alone with seed 27 drew and passed on the
  same layout; together 244.3 um. The rest lies in no drawn window, and only
  the router's and sign-off's routing checks read it.
- Sign-off's DRC draws a sample of windows (63 of 315 at 8 columns), LVS
  traces metal and vias to the cells' pins without extracting devices, and
  525 of 31,006 compare points of the netlist proof of release 1.3 rest on
  20,000 random cycles (526 of 31,003 for `rid`; run 47).
- The sign-off command does not judge the UPF, which supply a cell is on, or
  behaviour with a domain off. The floorplan check, the power-intent check
  (`make handoff-power`) and the power-sequencing run cover these.

## Derivative rid16

`rid16` is the same RTL with the planned 16 columns, on an outline of its
own: a window takes 128 passes, 32,896 cycles, half the 65,536 of `rid`. Its
top (`rtl/rid16.sv`) is `rid.sv` with another module name and `COLUMNS` = 16,
written by `scripts/derive_top.py`, so every instance keeps its name in `rid`
and one flow, one set of constraints and one UPF serve both. `make signoff
DESIGN=rid16` builds it in `build/rid16/` and signs it off against
`signoff/rid16.toml`; the plan's section Derivative rid16 derives its outline.
Release 1.1 is release 1.0's function with the COMMIT mend, in a new layout
of the same flow (it has no spare cells); the release notes (Release notes
of rid16) set its figures against 1.0's. Both blocks' views stand in one
library (`make handoff-library DESIGN=rid16`).

![Routed layout of rid16](runs/rid16_layout.png)

| Target | Required | Measured (run 46) | Measured by |
|---|---|---|---|
| clk_core setup at SS | 1.176 ns (850 MHz), 35 ps uncertainty, 5% OCV | +29.7 ps in `func` and `rim_off`, +7,072 ps in `shift` | sign-off slack |
| clk_core hold at FF | 8 ps uncertainty | +5.5 ps in every mode (+29.0 ps at SS, +15.2 ps at TT) | sign-off slack |
| hclk setup at SS | 2.5 ns (400 MHz), 75 ps uncertainty | +534.1 ps in `func` and `rim_off`, +7,272 ps in `shift` | sign-off slack |
| hclk hold at FF | 8 ps uncertainty | +14.4 ps in every mode (+39.2 ps at SS) | sign-off slack |
| Paths between the clocks | one clk_core period | +292.9 ps at SS in `func`, +824.8 ps in `rim_off` and `shift` | sign-off slack |
| Port budgets | those of `rid` | held by the constraints, port skew 17.3 ps | sign-off sdc and clocks |
| clk_core insertion delay | at most 350 ps | 284.5 ps at SS, 197.7 ps at FF | `make clock-report DESIGN=rid16` |
| clk_core skew | at most 80 ps | 38.2 ps at SS, 33.7 ps at FF | `make clock-report DESIGN=rid16` |
| SLVT cells | at most 25% | 5.8% | `make vt-share DESIGN=rid16` |
| Utilization | 54% | 54.09% | sign-off placement, `make routed-floorplan DESIGN=rid16` |
| Outline | 1.4:1 rectangle, die area 36,400 to 36,550 um2 | 226.044 x 161.46 um (1.400), 36,497 um2 | sign-off goals, floorplan check |
| Routing layers | signals on M1 to M7, M8 and M9 for power | no signal wire above M7 | sign-off routing |
| Static IR drop, each rail | 2.4% at peak | VDD_AO 0.39%, VDD_RIM 1.70%, VSS 1.06% at 61.65 mW (estimate: SRAMs at 1.0 and 0.7 mW) | sign-off ir |
| Throughput | at most 264 cycles a pass, 16 columns | 257 cycles a pass, 32,896 cycles a window | sign-off goals, `test=sustained` |
| Size | about 70,000 placed cells | 69,412 placed, 61,033 synthesized | sign-off placement and size |
| DRC and LVS | clean | clean, 0 router violations | sign-off drc, lvs, routing |
| Coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 100%, 93.3% and 100% | sign-off coverage, mutants |
| Scan shift | every chain | 8 chains intact | `make scan-shift DESIGN=rid16` |
| Power sequencing | no always-on output or AHB-Lite read unknown | 0 unknown in 25,430 checks | `make power-seq DESIGN=rid16` |
| Power intent | every switched output clamped in the always-on region | 77 outputs clamped, every cell on its domain's rails | `make handoff-power DESIGN=rid16` (run 47) |

A pass takes 257 cycles at 16 columns, not 256: a pass of L lags takes
256 + L - 1 broadcast cycles (the plan, Schedule and throughput), which the
limit of 264 allows.

## Speed grade rid_950mhz

`rid_950mhz` is release 1.3's function with `clk_core` at 950 MHz (1.052 ns),
in a layout of its own. Every other target of `rid` stands. Its top is the
change's patched `rid.sv` under the grade's name, in a copy of the patched
sources (`make grade-sources`), so every instance keeps its name in `rid`.
Its constraints (`constraints/rid_950mhz/`) set the period and read `rid`'s.
`make ... DESIGN=rid_950mhz` builds it in `build/rid_950mhz/` and signs it
off against `signoff/rid_950mhz.toml`, which `make grade-config` holds to
`rid_eco1`'s configuration. Synthesis counts the 5% OCV derate and aims at
95% of the period at high effort. The mended RTL synthesized to another
netlist than release 1.0's, so the grade's settings
(`flow/designs/rid_950mhz.mk`) repair, on the global routes, setup by
threshold swaps alone and the slew of `test_mode`'s nets, which the
constraints hold at 0. Release 1.1 (tag `rid_950mhz-v1.1`) carries the
COMMIT mend of `rid` 1.3 and replaces 1.0.1; its release run (run 50) signed
it off from a clean checkout. The plan's section Speed grade rid_950mhz derives its budget, power
and outline, and the release notes (Release notes of rid_950mhz) set the
figures against 1.0's. STATUS.COMMIT_BUSY and CLEAR_BUSY stay set for 12 to
21 `hclk` cycles at 950 MHz against 13 to 21 at 850 MHz (`make busy-range`).

![Routed layout of rid_950mhz](runs/rid_950mhz_layout.png)

| Target | Required | Measured (run 50) | Measured by |
|---|---|---|---|
| clk_core setup at SS | 1.052 ns (950 MHz), 35 ps uncertainty, 5% OCV | +25.1 ps in `func` and `rim_off`, +7,103 ps in `shift` | sign-off slack |
| clk_core hold at FF | 8 ps uncertainty | +6.6 ps in every mode (+28.0 ps at SS) | sign-off slack |
| hclk setup and hold | 2.5 ns, 75 ps and 8 ps uncertainty | +556.8 ps setup at SS, +14.8 ps hold at FF | sign-off slack |
| Paths between the clocks | one clk_core period | +260.5 ps at SS in `func`, +689.9 ps in `rim_off` and `shift` | sign-off slack |
| Placed timing at SS | within 5% of the period (-53 ps) | -8.7 ps on 5 endpoints, ideal clocks | `make layout-timing` |
| clk_core insertion delay and skew | at most 350 ps and 80 ps | 270.4 and 35.1 ps at SS, 186.5 and 31.4 ps at FF | `make clock-report` |
| SLVT cells | at most 25% | 7.7% | `make vt-share` |
| Utilization and outline | 54%, 1.4:1, die area 31,250 to 31,400 um2 | 54.24%; 209.412 x 149.58 um (1.400), 31,324 um2 | `make routed-floorplan`, sign-off goals |
| Static IR drop, each rail | 2.4% at peak | VDD_AO 0.75%, VDD_RIM 1.48%, VSS 1.27% at 58.24 mW (estimate: SRAMs at 1.12 and 0.79 mW) | sign-off ir |
| Throughput | at most 264 cycles a pass, 8 columns | 256 cycles a pass | sign-off goals |
| DRC and LVS | clean | clean, 0 router violations | sign-off drc, lvs, routing |
| Slew | 0.32 ns | within the limit in every mode and corner | sign-off electrical |
| Scan, power sequencing | as `rid` | 8 chains intact; 0 unknown in 26,507 checks at 1.052 ns with LOST and the ID read | `make scan-shift`, `make power-seq` |
| Coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 100% (699 lines, 306 branches), 90% and 100% | sign-off coverage, mutants |

## Low-power derivative rid_lp

`rid_lp` is release 1.3's function (LOST in `rpt_data[47]`, ID
0x5249_4402), bit for bit at the ports, at 850 MHz with its SRAMs and idle
registers clock-gated, on `rid`'s outline. Its sources are the change's
patched copy with `lp/sram_clock_gate.patch`, which gates each macro's
clock with its chip enable (`make DESIGN=rid_lp lp-sources`); synthesis
gates the registers' existing load enables, and the clock hook
(`flow/gated_tree.tcl`) puts every other register behind a gate that stays
open and builds the tree below the taps by structure. `make lp-proof`
proves its RTL equal to release 1.3's at every register and port. It is a
candidate: `make DESIGN=rid_lp signoff` signs it off without the release
bars, and `make signoff` leaves it out. The plan's section Low-power
derivative rid_lp derives it, and its release notes (Release notes of
rid_lp) give its figures.

![Routed layout of rid_lp](runs/rid_lp_layout.png)

| Target | Required | Measured (run 48) | Measured by |
|---|---|---|---|
| Power at the peak interval | at most 33 mW, SRAM estimates included | 32.846 mW (release 1.2: 51.593 mW, run 42) | sign-off power and goals |
| clk_core setup at SS | 1.176 ns, 35 ps uncertainty, 5% OCV | +23.0 ps in `func` and `rim_off`, +7,117 ps in `shift` (+798.5 ps between the clocks) | sign-off slack |
| clk_core hold at FF | 8 ps uncertainty | +6.7 ps in every mode (+27.8 ps at SS) | sign-off slack |
| clk_core insertion delay and skew | at most 350 ps and 80 ps | 317.1 and 73.4 ps at SS, 211.4 and 50.0 ps at FF | `make clock-report DESIGN=rid_lp` |
| SLVT cells | at most 25% | 10.6% | `make vt-share DESIGN=rid_lp` |
| Utilization and outline | 54%, 1.4:1 | 53.74%; 208.656 x 149.04 um, 31,098.1 um2 | `make routed-floorplan DESIGN=rid_lp` |
| Static IR drop, each rail | 2.4% at peak | VDD_AO 0.44%, VDD_RIM 0.94%, VSS 0.69% at 32.8 mW | sign-off ir |
| Throughput | at most 264 cycles a pass, 8 columns | 256 cycles a pass | sign-off goals |
| DRC and LVS | clean | clean, 0 router violations | sign-off drc, lvs, routing |
| Coverage and mutants | 90% lines and branches, 85% and 70% | 100% and 100%, 86.7% and 100%; the four survivors caught by `make survivors DESIGN=rid_lp` | sign-off coverage, mutants |
| Size | | 46,167 placed, 36,632 synthesized | sign-off placement and size |
| Scan, power sequencing, power intent | as `rid` | 8 chains intact through the gated flops; 0 unknown in 26,916 checks; 77 outputs clamped | `make scan-shift`, `make power-seq`, `make handoff-power` |
| Equality with release 1.3 | every register and port | 532 registers (10,032 bits), 8 outputs, 32 macro pins; each SRAM gate on its macro's chip enable | `make lp-proof` (in CI, commit 71ac0e2) |

Open for `rid_lp`:

- The die-area goal is not in its limits; the outline is 208.656 x 149.04 um
  (31,098.1 um2).
- The one-library check of its views beside those of the released levels did
  not run.
- The SRAM abstracts charge a disabled macro's clock edge at the full access
  energy, so the macros' saving is larger in the model than with real
  memories.
- 800 configuration flops and the registers without an enable stay clocked in
  the peak interval.
- On the mended sources the margins are thinner than in run 44: 0.15 mW under
  the power goal and a clock skew of 73.4 ps at SS against the limit of
  80 ps; neither was studied further (run 48).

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
| `make ci` | the test command: for `rid`, model tests, case check, sign-off's lock, design, bench, coverage and mutants checks, the survivor testbench, the flow through placement with its constraint and floorplan checks, equivalence of the placed netlist and the early sign-off; side by side, for `rid16`, the check of its derived top, sign-off's lock, design and bench checks, the survivor testbench, its flow through placement with the constraint and floorplan checks, and its early sign-off and, in a third lane, the patched sources of release 1.3 with sign-off's lock, design, bench, coverage and mutants checks of `rid_eco1`, its survivor testbench and the configuration comparison; and in a fourth lane, for `rid_950mhz`, the comparison of its configuration with `rid_eco1`'s, the busy-bit sweep at four periods (`make busy-range`), sign-off's lock, design and bench checks at 1.052 ns, its flow through placement with the constraint and floorplan checks, the equivalence of its placed netlist and its early sign-off; and in a fifth lane, for `rid_lp`, the comparison of its configuration with `rid_eco1`'s, the RTL proof against release 1.3, its survivor testbench, sign-off's lock, design and bench checks, its flow through placement with the constraint and floorplan checks, the equivalence of its placed netlist and its early sign-off (about 10 minutes in all); the source copies that lanes share are made before the lanes start; `rid16`'s coverage, mutants and everything after placement run in its `make signoff`, and the grade's coverage, mutants and survivor testbench are those of `rid_eco1`'s lane, which runs the same RTL and bench |
| `make` | every result from the committed files: model, cases, bench, synthesis, equivalence and the layout to GDS |
| `make signoff` | every released level in turn (`rid` with its change, `rid16`, `rid_950mhz`), each even when one before fails; for each, `make` and the hand-off views, then the whole sign-off under the release bars (`--release`), the project's own checks (`make checks`) and the IR maps and power-intent check (`make handoff`); for `rid` it then builds release 1.3's change and runs `rid_eco1`'s whole sign-off, its start, configuration and change-list checks and `make eco-checks`. With `DESIGN=` on the command line it takes that level alone |
| `make checks` | scan shift through every chain, the four-state power-sequencing run of the final netlist, clk_core insertion delay and skew, the SLVT share, the floorplan check of the routed layout (`make routed-floorplan`), the spare check (`make spare-check`) and the survivor testbench (`make survivors`) |
| `make spare-table SPARE_RUN=N` | writes the spare table of the integration notes (`doc/spare_groups.inc`) from the routed layout of run N |
| `make handoff` | GDS, LEF abstract with both rails' bumps, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, SDC per mode, UPF and an IR map per rail, in `build/rid/handoff/`, with the view agreement and power-intent checks |
| `make ir-pictures`, `make bump-table`, `make rail-power` | the small IR maps in `runs/` from the last sign-off run, the bump table of the integration notes, and the power of each rail over the peak interval of the last sign-off run |
| `make handoff-library` | the one-library check of `rid`'s and `rid16`'s views (the other design's are built first by its own make): names, a timing run of each corner with both and with each alone, and both GDS files in one layout |
| `make eco-layout` | the change of release 1.3: applies the patches of `eco/` to a copy of the sources (`make eco-sources`), synthesizes the patched RTL (`make eco-synth`), checks that `rid`'s routed database has its digests (`make eco-start`), and runs the change's layout stage on it into `build/rid_eco1/` |
| `make eco-checks` | the own checks, the spare table and the hand-off views and checks of the change's layout; `make eco-change-list` holds the change list to the committed one, `make eco-config` holds the change's sign-off configuration to `rid`'s, and `make eco-drc-windows` and `make eco-picture` report the DRC windows and draw the change |
| `make ... DESIGN=rid16` | any of these for the derivative `rid16`, in `build/rid16/` (for example `make signoff DESIGN=rid16`) |
| `make ... DESIGN=rid_950mhz` | any of these for the speed grade, in `build/rid_950mhz/`; `make grade-config` compares its configuration with `rid_eco1`'s, and `make busy-range` measures the busy bits over the clock phase at 1.176, 1.052, 0.95 and 1.40 ns against the bounds of `scripts/busy_bounds.py`, and after core resets |
| `make ... DESIGN=rid_lp` | any of these for the low-power derivative, in `build/rid_lp/`; `make DESIGN=rid_lp signoff` signs it off without the release bars, `make lp-config` compares its configuration with `rid_eco1`'s, and `make lp-proof` proves its RTL equal to release 1.3's |
| `make power-table POWER_LEVEL=L` | the power of level L at the peak interval by class and unit, its idle flops and the energy of one window, from its last sign-off output |
| `make derived-top` | writes `rtl/rid16.sv` from `rtl/rid.sv`; CI checks that the committed copy is current |
| `bash tests/run_columns.sh` | the testbench on the RTL built at 16 and 24 columns |

`make ci` passes in a fresh clone of commit 839a2fd with no home folder: 30
passed, 0 failed, in 525 s in all (523 s for the steps). Sign-off's lock item
passes in every lane, and every sign-off step ends SIGNOFF PARTIAL with
nothing open. Each lane's verdict in that run:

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
| `flow/` | the floorplan generator, the layout hooks, the hand-off scripts and the layout stage of the change (`flow/eco/`; `edit_release_1_2.tcl` is release 1.2's, kept outside the build, and runs at commit 11f803a, tag `v1.2`) |
| `signoff/`, `designs/` | the sign-off configurations of `rid`, `rid16`, `rid_eco1`, `rid_950mhz` and `rid_lp`, the locked limits, and the design files of `rid16`, `rid_eco1`, `rid_950mhz` and `rid_lp` (that of `rid` is `design.json`) |
| `eco/` | the change (LOST and ID): the patches of the RTL and the testbenches, the digests of its start and its committed change list |
| `lp/` | `rid_lp`: the patch of the SRAM wrappers and, in `lp/tests/`, of the survivor testbench |
| `runs/` | the table and records of the layout and sign-off runs, the layout picture and the IR map of each rail |
| `tests/`, `scripts/`, `mk/` | the project's own checks and their make targets |
| `tools/` | everything that names the team's four tools |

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

The figures come from the whole sign-off run that ended SIGNOFF PASS on the
sources of commit dc1ff62 (run 10 in [runs/](runs/README.rst); its figures are
recorded in `runs/signoff.csv`), and from `make checks` on the same layout.
Every target is the specification's.

| Target | Required | Measured | Measured by |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C, every mode | 1.176 ns (850 MHz), 35 ps uncertainty, 5% OCV | +41.8 ps worst slack (`func` and `rim_off`), +873 ps in `shift` | sign-off slack |
| hclk setup | 2.5 ns (400 MHz), 75 ps uncertainty | met, within the worst slack above | sign-off slack |
| Hold at FF, TT and SS, every mode | 8 ps uncertainty | +8.6 ps at FF, +15.0 ps at TT, +25.9 ps at SS | sign-off slack |
| Port budgets | samples 500 ps in, reports 470 ps out, AHB-Lite 1,000 ps each way | held by the constraints, port skew 19.5 ps | sign-off sdc and clocks |
| clk_core insertion delay | at most 350 ps | 277.2 ps at SS, 190.9 ps at FF | `make clock-report` |
| clk_core skew | at most 80 ps | 43.8 ps at SS, 36.6 ps at FF | `make clock-report` |
| SLVT cells | at most 25% | 6.7% | `make vt-share` |
| Utilization | 54% | 54.05% | sign-off placement |
| Outline | 1.4:1 rectangle | 208.656 x 149.04 um (1.400) | sign-off placement |
| Routing layers | signals on M1 to M7, M8 and M9 for power | no signal wire above M7 | sign-off routing |
| Static IR drop, each rail | 3% at 1.25 times peak power, so 2.4% at peak | VDD_AO 2.18%, VDD_RIM 1.74%, VSS 1.39% at 51.6 mW (estimate: SRAMs at 1.0 and 0.7 mW) | sign-off ir |
| Throughput | at most 264 cycles a pass | 256 cycles a pass, 65,536 cycles a window at 8 columns | sign-off goals, `test=sustained` |
| Size | about 50,000 placed cells | 49,538 placed, 43,570 synthesized | sign-off placement and size |
| DRC and LVS | clean | clean, 0 router violations (the kit has no antenna rules) | sign-off drc, lvs, routing |
| Coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 100%, 86.7% and 95% | sign-off coverage, mutants |
| Scan shift | every chain, in one domain and clock | 8 chains intact, `pwr_req` high throughout | `make scan-shift` |
| Power sequencing | no always-on output or AHB-Lite read unknown | 0 unknown in 25,430 checks | `make power-seq` |

## Status

The block is signed off: the whole `signoff run signoff/rid.toml` passes
every check in the modes `func`, `rim_off` and `shift` at the SS, TT and FF
corners, and the project's own checks pass. `make signoff` from a clean
checkout of commit 109c6dc rebuilt everything and gave the same verdict and
figures (run 11, about 22 minutes). The CI command (`make ci`) passes in a
fresh clone in about 5 minutes.

The RTL is frozen at commit 1d5a565, with 8 columns (the first synthesis gave
60,853 cells at 16 columns and 44,303 at 8, so 8 comes nearest the planned
50,000 placed cells). The outline that 54% utilization gives the frozen
netlist is 208.656 x 149.04 um, as the section RTL freeze of the plan of rid derives it.

These points are open or rest on estimates:

- The SRAMs are the PDK's abstract macros. They have a typical-corner timing
  view only and no layout, so every figure through them is an estimate, and
  they must be replaced by real memories of the same outline and pins.
- `signoff/pending` lists one item of the project's own: the locked planned
  size of 100,000 cells is twice the requirements' 50,000.
- The switched domain's RTL assertions in `rid_ingest` can fire from a random
  start state in the few cycles before the core reset has acted. The
  testbench's own random-start run passes. The design review of rid lists it as
  row L3.
- Five mutants survive above the bar (the snapshot's reset value, a clamp
  enable stuck open, the clock gate's test enable, a column's move bit and a
  state bit of the CLEAR handshake). No short functional run reaches what
  they change, and they are listed, not answered by a test yet.
- The sign-off command does not judge the UPF, which supply a cell is on, or
  behaviour with a domain off. The floorplan check (`make check-floorplan`)
  and the power-sequencing run cover these.
- Sign-off counts the SRAMs' power from their abstract Liberty views and adds
  the specification's estimates of 1.0 and 0.7 mW each on top (26.2 mW for the
  eight), so the drop figures are on the safe side.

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
| `make ci` | the test command: model tests, case check, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its constraint and floorplan checks, equivalence of the placed netlist, and the early sign-off of the placed design |
| `make` | every result from the committed files: model, cases, bench, synthesis, equivalence and the layout to GDS |
| `make signoff` | `make`, then the whole sign-off, the project's own checks (`make checks`) and the hand-off views (`make handoff`) |
| `make checks` | scan shift through every chain, the four-state power-sequencing run of the final netlist, clk_core insertion delay and skew, and the SLVT share |
| `make handoff` | GDS, LEF abstract with both rails' bumps, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, UPF and an IR map per rail, in `build/handoff/` |
| `bash tests/run_columns.sh` | the testbench on the RTL built at 16 and 24 columns |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the ports and registers (`interface.rst`), the review findings (`design_review.rst`) and the integration notes (`integration.rst`) |
| `rtl/` | the SystemVerilog RTL, one module a file |
| `model/` | the bit-exact reference model, which writes `tests/cases/` |
| `tb/` | the self-checking testbench and the project's own SRAM models |
| `constraints/`, `upf/` | the SDC of the modes `func`, `rim_off` and `shift`, and the power intent |
| `flow/` | the floorplan generator, the layout hooks and the hand-off scripts |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table and records of the layout and sign-off runs |
| `tests/`, `scripts/`, `mk/` | the project's own checks and their make targets |
| `tools/` | everything that names the team's four tools |

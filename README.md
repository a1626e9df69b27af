# pscch_dec

**Release 1.0 is not signed off.** Its `make signoff` run (commit 3903af3, runs/2026-12-24-closure.rst) ended
SIGNOFF FAIL: 23 checks passed, `drc` failed only on a pending row under which nothing failed any more (the
row is removed since), and routing (13 router markers), LVS (one short) and electrical (20 pins over the slew
limit at FF) stay open in signoff/pending.

`pscch_dec` is the PSCCH decoder of an NR V2X sidelink modem: a successive-cancellation list polar decoder with
decision-directed channel re-estimation, built as one flat ASAP7 block for 900 MHz at the SS corner. Resource
elements stream in on a 64-bit AXI4-Stream port, the front end estimates the channel from the DMRS (with the
cover-code search), equalizes over two antennas and demaps to 6-bit LLRs, and the list decoder recovers the
64-bit payload and checks its CRC-24. A failed candidate is re-encoded, used as pilots on every data RE and
decoded again, for up to three passes. Results leave on a valid/ready port.

![routed layout of the release run, macros grey, the south-east keep-out hatched](runs/2026-12-24-release-layout.png)

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst, the design
review table is doc/design_review.rst, and doc/integration.rst is for chip integration. The reference model is
in model/.

## Release

Release 1.0 is commit 3903af3: every figure below comes from one `make signoff NUM_THREADS=14
SIGNOFF_ARGS=--record` on a clean clone of it with an empty build folder (3 h 29 min; stage times in
runs/2026-12-24-closure.rst), unless a row names another run. Later commits change documents, signoff/pending
and the stage stamps' settings (d36defc, which leaves the thread count out), not what a stage builds.

## Targets and measured results

Slack, power and IR figures rest on the SRAMs' typical-only views and are estimates.

| target | required | measured | run, commit |
|---|---|---|---|
| list size | 4 to 8, nearest 50,000 cells | 4 (108,010 / 89,984 / 72,863 cells at 8 / 6 / 4 on the first RTL) | runs/2026-12-22-first-synthesis.rst, f811fe8 |
| cells | about 50,000 | 57,540 synthesized (signoff `size`: 53,595 without buffers and ties), 64,585 placed after clock tree, repair and routing | release run, 3903af3 |
| SRAM macros | eight | six (two upper-stage banks at four paths) | runs/2026-12-22-first-synthesis.rst |
| outline | 270 x 135 um (36,450 um2), aspect 1.99 to 2.01 | 270.0 x 135.0 um, 36,450 um2, aspect 2.0 | release run, 3903af3 |
| utilization | 52% | 51.8% (signoff figure), 51.5% (`check-final`, fill, decap and taps left out) | release run, 3903af3 |
| setup at SS | WNS >= 0 | +3.3 ps in func, TT +224.9 ps, FF +281.9 ps; shift +4.36 ns | release run, 3903af3 |
| hold at SS and FF | WNS >= 0 | SS +3.4 ps, TT +3.3 ps, FF +2.3 ps; the same in shift | release run, 3903af3 |
| global-route overflow | none | 0 | release run, 3903af3 |
| register file read through PE to write | positive slack | +4.5 ps at SS, extracted | `make project-checks`, release run |
| SLVT share | at most 28% of cells | 1.7% (1,066 of 64,585) | `make project-checks`, release run |
| longest pass | 3,200 cycles | 2,919 (`bench_pass_cycles`) | release run, 3903af3 |
| three-pass candidate | 9,600 cycles | 8,419 (`bench_candidate_cycles`) | release run, 3903af3 |
| survivor loop | 8 cycles per information bit | 7 over 8,184 information bits | `make project-checks`, release run |
| bench against the model | every run bit-exact | 15 of 15 bench items pass | release run, 3903af3 |
| coverage | 90% of lines and branches | 100% and 100% (two exclusions with reasons) | release run, 3903af3 |
| mutants | 85% of 30, 70% of 20 in control | 100%, 95% (19 of 20; the survivor proved equivalent) | release run, 3903af3 |
| gate-level bench | every run on both netlists | 22 of 22 | release run, 3903af3 |
| power | -- | 47.0 mW at the workload at TT, 36.4 mW of it in the macros (estimate) | release run, 3903af3 |
| static IR drop | 3% per rail | VDD 1.45% (10.1 mV), VSS 1.33% (9.3 mV) (estimate) | release run, 3903af3 |
| detailed routing | no violation | 13 markers (router and sign-off routing check agree), all M2, at x 203 to 209 um, y 43 to 62 um; one short | release run, 3903af3 |
| DRC | no class beyond a stock block | 0 beyond a stock block's on the deck's 76 of 378 windows | release run, 3903af3 |
| LVS | clean | 1 short (net5071 to net5077), no open, every database wire in the GDS | release run, 3903af3 |
| clock-pin slew at TT | 60 ps | 43.1 ps, 0 of 9,577 pins over | release run, 3903af3 |
| port register skew | signoff limits | clk 33.2 ps of 55.6 ps, cfg_clk 14.2 ps of 111.1 ps (SS) | release run, 3903af3 |
| clock insertion delay and skew, all registers | reported | clk mean 343.3 ps, skew 109.3 ps at SS (206.2 ps, 67.9 ps at FF); cfg_clk mean 360.2 ps, skew 42.8 ps at SS (215.2 ps, 27.3 ps at FF); cfg_clk's mean 16.9 ps (SS) and 9.1 ps (FF) above clk's; crossings see launch minus capture from -58.2 to +96.6 ps at SS, worst slack +30.7 ps setup, +10.0 ps hold | `make check-clocks`, release run |
| electrical | kit limits | 20 pins over the 320 ps slew limit at FF, worst 335.4 ps | release run, 3903af3 |
| scan shift, four-state reset | pass | 8 chains of 1,196 to 1,197 flops, 86,235 checks, 0 errors; no unknown control output after reset | `make project-checks`, release run |
| hand-off views | load and agree | 20 read-back check lines pass; Liberty port slacks differ from the block's own by more than 5 ps (cause not found) | release run, 3903af3 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 passed, drc failed on a stale pending row, 3 open | release run, 3903af3 |

## What is closed and what is open

Closed in this release: the sign-off routing check now counts what the router left (the ECO stage had written
its database after `extract_parasitics`, which drops the router's patch wires; 33,547 markers became 587 on
the same route), and with the patches kept the M2 enclosure of V1 and the five wires missing from the GDS
went with them. The sort's strip keeps its width beside bank 1 instead of narrowing to 7 um, and the router's
markers fell from 587 to 13, none in the sort's foot; DRC has nothing beyond a stock block's. The scan enable
has its own buffer tree from placement, and no scan-enable pin is over the slew limit. Synthesis repeats, and
every figure above is of the repeatable netlist.

Open, each with its figure in signoff/pending:

- `routing`: 13 M2 markers at four spots in the register file's region, one of them a short. More router
  rounds need a new detailed route (88 minutes).
- `lvs`: that short, net5071 to net5077.
- `electrical`: 20 pins over the slew limit at FF, 13 of them on one net of 50 loads in the processing
  elements whose placement repair buffer stands 25 to 40 um east of them; a fix needs another buffer and
  routing again.
- The Liberty models' port slacks differ from the block's own by more than 5 ps at nearly every port (for
  example `axil_arready` hold 425.0 ps in the pair against 177.3 ps in the block at SS). Both meet the budgets;
  the cause was not found, and the models' figures are estimates until it is.

The surviving mutant 104 changes only the level-1 pointers between a clear and their first write, which
nothing reads.

## Required tools

- `signoff`, the project's sign-off command, installed on the machine (it is not part of this repository).
- Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the
  ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's
self-test, checks that the committed case sets are reproduced by their generator, runs
`signoff run signoff/pscch_dec.toml --only lock,design,bench,coverage,mutants`, takes the flow through placement
(`make ci-flow`), runs `signoff run --early` on the placed database, and holds the placed design to the
floorplan targets (`make check-floorplan`). It ends with a line `ci: N passed, N failed`. The function run
and the flow run side by side; a clean rehearsal of d36defc took 1,200 s in `.ci/run`, placement setting the
time, so the aim of under 20 minutes is not met yet (runs/2026-12-24-closure.rst).

`make signoff` builds everything from a clean checkout: synthesis, floorplan, power grid, scan flops, placement
(with the scan-enable buffer tree), scan stitching, clock trees, global and detailed routing, parasitic
extraction and the ECO stage, the final database and GDS, and the hand-off views. It then runs
`signoff run signoff/pscch_dec.toml` and the project's own checks (`make project-checks`): a scan shift through
all eight chains and a four-state reset simulation in Icarus, the survivor-loop length from the bench,
utilization, keep-out, pin sides, macro orientation, routing layers, SLVT share and the register file's
read-through-PE-to-write path on the final database, and the clock trees' insertion delay, skew and crossings
at SS and FF (`make check-clocks`).

Single stages: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `stitch`, `cts`, `global-route`, `route`,
`eco`, `final`, `views`, and `make image` or `make final-image` for the pictures. Each stage depends on a stamp
(build/flow/stamps/) of the MD5 sums of its input files and the settings that it reads, so a stage runs again
only when the content of its inputs changes, not their dates. Everything is built under build/, which may be
a link to a cache folder.

## Hand-off views

`make views` writes into build/flow/views/ and reads the views back; a view that fails to load or disagrees
with the final database fails the target. `make check-views-bad` shows the read-back failing on three broken
views.

| view | file |
|---|---|
| routed GDS, with filler and decap cells (no metal fill is drawn) | `pscch_dec.gds` |
| LEF abstract (pins, M8/M9 supply pins, obstructions on M1 to M7, the south-east keep-out open on M1 to M4) | `pscch_dec.lef` |
| Liberty timing models, one corner a session | `pscch_dec_SS.lib`, `pscch_dec_FF.lib` |
| netlist with scan | `pscch_dec.v` |
| parasitics (one RC corner serves SS and FF) | `pscch_dec.spef` |
| SDC, functional and shift modes, standing alone | `pscch_dec.func.sdc`, `pscch_dec.shift.sdc` |

The block's own flow and sign-off read constraints/func.sdc and constraints/shift.sdc, which source the
sign-off installation's port-budget helper (/opt/signoff/sdc.tcl). The views stage writes both modes back
from the final database as plain SDC, with every budget resolved, and those are the files for integration.
doc/integration.rst has the clocks, resets, budgets, pins, keep-out, power grid, scan and the placement of two
instances.

# pscch_dec

`pscch_dec` is the PSCCH decoder of an NR V2X sidelink modem: a successive-cancellation list polar decoder with
decision-directed channel re-estimation, built as one flat ASAP7 block for 900 MHz at the SS corner. Resource
elements stream in on a 64-bit AXI4-Stream port, the front end estimates the channel from the DMRS (with the
cover-code search), equalizes over two antennas and demaps to 6-bit LLRs, and the list decoder recovers the
64-bit payload and checks its CRC-24. A failed candidate is re-encoded, used as pilots on every data RE and
decoded again, for up to three passes. Results leave on a valid/ready port.

![routed layout of bcf78d5, macros grey, the south-east keep-out hatched](runs/2026-12-23-routed-layout.png)

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst, and the design
review table is doc/design_review.rst. The reference model is in model/.

## Targets and measured results

Slack, power and IR figures rest on the SRAMs' typical-only views and are estimates. The first whole `signoff run` (runs/2026-12-23-signoff-run.rst, bcf78d5) judged the route after three rounds of detailed routing, before any ECO: SIGNOFF FAIL, 21 checks passed; rtl, routing, drc, lvs, slack, clocks and electrical failed and stand in signoff/pending.

| target | required | measured | run, commit |
|---|---|---|---|
| list size | 4 to 8, nearest 50,000 cells | 4 (108,010 / 89,984 / 72,863 cells at 8 / 6 / 4 on the first RTL) | runs/2026-12-22-first-synthesis.rst, f811fe8 |
| cells | about 50,000 | 57,390 synthesized (signoff `size`), 61,449 placed after clock tree, repair and routing | runs/2026-12-23-signoff-run.rst, bcf78d5 |
| SRAM macros | eight | six (two upper-stage banks at four paths) | runs/2026-12-22-first-synthesis.rst |
| utilization | 52% | 51.0% (signoff `placement`), 50.8% (`check-final`, fill, decap and taps left out); die 270.0 x 135.0 um | runs/2026-12-23-signoff-run.rst, bcf78d5 |
| setup at SS | WNS >= 0 | -138.8 ps, 361 endpoints, TNS -9.72 ns (routed, no ECO); TT +64.9 ps, FF +124.6 ps; shift +4.32 ns | runs/2026-12-23-signoff-run.rst, bcf78d5 |
| hold at SS and FF | WNS >= 0 | SS +2.8 ps, TT -4.7 ps, FF -19.7 ps (100 endpoints); the same in shift | as above |
| global-route overflow | none | 0 | runs/2026-12-23-congestion.rst, d086277 |
| register file read through PE to write | positive slack | -48.3 ps at SS, extracted (routed, no ECO); +4.8 ps placed | `make project-checks`, bcf78d5 |
| SLVT share | at most 28% of cells | 2.4% (1,465 of 61,449) | `make project-checks`, bcf78d5 |
| longest pass | 3,200 cycles | 2,919 (`bench_pass_cycles`) | signoff --only lock,design,bench,coverage,mutants, 04210e9 |
| three-pass candidate | 9,600 cycles | 8,419 (`bench_candidate_cycles`) | as above |
| survivor loop | 8 cycles per information bit | 7 over 8,184 information bits | `make project-checks`, bcf78d5 |
| bench against the model | every run bit-exact | 11 of 11 runs pass | signoff --only lock,design,bench,coverage,mutants, 04210e9 |
| coverage | 90% of lines and branches | 100% and 100% (two exclusions with reasons) | as above |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | as above |
| gate-level bench | every run on both netlists | 22 of 22 (synthesized and final netlists) | runs/2026-12-23-signoff-run.rst, bcf78d5 |
| power | -- | 47.28 mW at the workload, 36.37 mW of it in the macros (estimate) | runs/2026-12-23-signoff-run.rst, bcf78d5 |
| static IR drop | 3% per rail | VDD 1.82% (12.8 mV), VSS 1.32% (9.2 mV) (estimate) | as above |
| detailed routing | no violation | 24,684 router markers after three rounds (26,261 before post-processing); not converging | runs/2026-12-23-detailed-route.rst |
| DRC, LVS | no class beyond a stock block | 24,335 DRC markers beyond a stock block's; LVS 354 shorts, no open | runs/2026-12-23-signoff-run.rst |
| clock-pin slew at TT | 60 ps | 92.7 ps on 10 of 9,576 pins; the rebuf_a SRAM clock pin 110.5 ps in the views | as above |
| scan shift, four-state reset | pass | 8 chains, 0 errors; no unknown control output after reset | `make project-checks`, bcf78d5 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 passed, 7 failed, 6 not applicable | runs/2026-12-23-signoff-run.rst |

The block is **not signed off**. The figures in the table come from bcf78d5. Since then the synthesis names
every flip-flop after its register (rtl 7 of 7 on a trial scan database, runs/2026-12-23-register-names.rst),
and the register file and sort have rectangular regions (runs/2026-12-23-placement-density.rst), on which the
detailed route converges: 3,984 router markers after three rounds against 24,684
(runs/2026-12-23-second-route.rst). Extracted before its ECO, that route reads -110.3 ps setup and -10.2 ps
hold; the ECO stage's reroute of it was stopped unfinished, so no sign-off run has been made on it yet.
The whole flow runs from the Makefile: `make signoff` builds synthesis, floorplan,
power grid, scan, placement, stitching, clock trees, global and detailed routing, the ECO stage, the final
database and GDS and the hand-off views, then runs the sign-off command and `make project-checks`. The first whole
sign-off run judged the route as it stood after three rounds of detailed routing (the ECO stage passed it on
unrepaired, `ECO_REPAIR=0`): the detailed route does not converge at this placement (27,366 markers after the
second round, 26,261 after the third), and its shorts and spacing faults fail routing, DRC and LVS. Setup misses
by 138.8 ps at SS on the sort-to-register-file select path, hold by 19.7 ps at FF, and 458 pins break the slew
limit. `rtl` fails because synthesis gives every flip-flop a `cell_N` name; a netlist that keeps register names
leaves 19 registers to analyse (runs/2026-12-23-register-names.rst). Every miss stands in signoff/pending with its
figure, the register-file path (-48.3 ps) under the key `regfile_path`. The surviving mutant 104 changes only the
level-1 pointers between a clear and their first write, which nothing reads.

## Required tools

- `signoff`, the project's sign-off command, installed on the machine (it is not part of this repository).
- Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the
  ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's
self-test, checks that the committed case sets are reproduced by their generator, runs
`signoff run signoff/pscch_dec.toml --only lock,design,bench,coverage,mutants`, takes the flow through placement
(`make ci-flow`), runs `signoff run --early` on the placed database, and holds the placed design to the
floorplan targets (`make check-floorplan`). It ends with a line `ci: N passed, N failed`.

`make signoff` builds everything from a clean checkout: synthesis, floorplan, power grid, scan flops, placement,
scan stitching, clock trees, global and detailed routing, the final database and GDS, and the hand-off views
(netlist, SPEF, SDC, LEF, and Liberty at SS and FF, each corner in a session of its own). It then runs
`signoff run signoff/pscch_dec.toml` and the project's own checks (`make project-checks`): a scan shift through
all eight chains and a four-state reset simulation in Icarus, the survivor-loop length from the bench, and
utilization, keep-out, pin sides, macro orientation, routing layers, SLVT share and the register file's
read-through-PE-to-write path on the final database. On eight threads placement took 20 minutes, the clock
tree 13 and global routing 21; detailed routing took 2 h 42 min for three rounds on fourteen threads, the final stage 6 minutes, and the whole sign-off run 25 minutes on thirteen cores.

Single stages: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `stitch`, `cts`, `global-route`, `route`,
`eco`, `final`, `views`, and `make image` or `make final-image` for the pictures. Stages rebuild by file date.
Everything is built under build/, which may be a link to a cache folder.

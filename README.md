# pscch_dec

`pscch_dec` is the PSCCH decoder of an NR V2X sidelink modem: a successive-cancellation list polar decoder with
decision-directed channel re-estimation, built as one flat ASAP7 block for 900 MHz at the SS corner. Resource
elements stream in on a 64-bit AXI4-Stream port, the front end estimates the channel from the DMRS (with the
cover-code search), equalizes over two antennas and demaps to 6-bit LLRs, and the list decoder recovers the
64-bit payload and checks its CRC-24. A failed candidate is re-encoded, used as pilots on every data RE and
decoded again, for up to three passes. Results leave on a valid/ready port.

![routed layout of 4206f7c, macros grey, the south-east keep-out hatched](runs/2026-12-24-routed-layout.png)

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst, and the design
review table is doc/design_review.rst. The reference model is in model/.

## Targets and measured results

Slack, power and IR figures rest on the SRAMs' typical-only views and are estimates. The latest whole
`signoff run` (runs/2026-12-24-swap-eco.rst, 4206f7c) judged the route after seven rounds of detailed routing
and the ECO stage's threshold-voltage swaps: SIGNOFF OPEN, 24 checks passed; routing, drc, lvs and electrical
are open and stand in signoff/pending.

| target | required | measured | run, commit |
|---|---|---|---|
| list size | 4 to 8, nearest 50,000 cells | 4 (108,010 / 89,984 / 72,863 cells at 8 / 6 / 4 on the first RTL) | runs/2026-12-22-first-synthesis.rst, f811fe8 |
| cells | about 50,000 | 57,392 synthesized (signoff `size`: 53,526 without buffers and ties), 63,968 placed after clock tree, repair and routing | runs/2026-12-24-swap-eco.rst, 4206f7c |
| SRAM macros | eight | six (two upper-stage banks at four paths) | runs/2026-12-22-first-synthesis.rst |
| utilization | 52% | 51.7% (signoff figure), 51.4% (`check-final`, fill, decap and taps left out); die 270.0 x 135.0 um | runs/2026-12-24-swap-eco.rst, 4206f7c |
| setup at SS | WNS >= 0 | +2.6 ps in func (a leaf metric into the sort's keys), TT +175.1 ps, FF +248.7 ps; shift +4.37 ns | runs/2026-12-24-swap-eco.rst, 4206f7c |
| hold at SS and FF | WNS >= 0 | SS +22.7 ps, TT +11.4 ps, FF +2.5 ps; the same in shift | as above |
| global-route overflow | none | 0 | runs/2026-12-24-swap-eco.rst, 4206f7c |
| register file read through PE to write | positive slack | +14.2 ps at SS, extracted | `make project-checks`, 4206f7c |
| SLVT share | at most 28% of cells | 2.4% (1,512 of 63,968) | `make project-checks`, 4206f7c |
| longest pass | 3,200 cycles | 2,919 (`bench_pass_cycles`) | runs/2026-12-24-swap-eco.rst, 4206f7c |
| three-pass candidate | 9,600 cycles | 8,419 (`bench_candidate_cycles`) | as above |
| survivor loop | 8 cycles per information bit | 7 over 8,184 information bits | `make project-checks`, 4206f7c |
| bench against the model | every run bit-exact | 11 of 11 runs pass | runs/2026-12-24-swap-eco.rst, 4206f7c |
| coverage | 90% of lines and branches | 100% and 100% (two exclusions with reasons) | as above |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (the survivor proved equivalent) | as above |
| gate-level bench | every run on both netlists | 22 of 22 (synthesized and final netlists) | as above |
| power | -- | 46.92 mW at the workload at TT, 36.36 mW of it in the macros (estimate) | as above |
| static IR drop | 3% per rail | VDD 1.45% (10.1 mV), VSS 1.29% (9.1 mV) (estimate) | as above |
| detailed routing | no violation | router: 587 markers after seven rounds, 584 in the sort's foot; sign-off routing check: 33,695 in 35 classes | as above |
| DRC, LVS | no class beyond a stock block | 22,722 DRC markers beyond a stock block's (20,476 M2 enclosure of V1); LVS 43 shorts, no open; 5 wires missing from the GDS | as above |
| clock-pin slew at TT | 60 ps | 33.7 ps, 0 of 9,578 pins over | as above |
| electrical | kit limits | one pin 0.9 ps over the 320 ps slew limit at FF | as above |
| scan shift, four-state reset | pass | 8 chains, 86,235 checks, 0 errors; no unknown control output after reset | `make project-checks`, 4206f7c |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 passed, 4 open, 6 not applicable | runs/2026-12-24-swap-eco.rst, 4206f7c |

The block is **not signed off**. Setup, hold, clocks and the RTL comparison now pass: global-route repair
aims at +25 ps setup and +15 ps hold, the detailed route runs seven rounds, and the ECO stage closes the rest
by swapping cells between their LVT, RVT and SLVT twins, which share every pin and outline, so that no wire
changes (the router routes every net again on each call, so an ECO with new buffers costs a second full route).
What stays open is physical. The router leaves 587 markers, 584 of them in the sort's narrow foot beside bank
1's pin edge (x = 210 to 240 um, y = 30 to 90 um), where the 43 LVS shorts and most spacing faults lie; the
sign-off routing check and the DRC deck count many more markers than the router over the whole die, chiefly
corner spacing on M2 and M3 and M2 enclosure of V1, whose cause is not found yet. One scan-enable pin is 0.9 ps
over the slew limit at FF behind a driver that is SLVT already. Every open item stands in signoff/pending with
its figure. Synthesis was not repeatable from run to run (three runs, three netlists) until d4584a3 sorted the
design after `splitnets`; the physical figures above come from an unsorted netlist, and a rebuild from the
sorted one repeats but has not been judged yet (runs/2026-12-24-swap-eco.rst). The surviving mutant 104 changes only the level-1 pointers between a clear and their first write,
which nothing reads.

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
read-through-PE-to-write path on the final database. Placement took 9 minutes on eight threads, the clock tree
13 and global routing 14 on thirteen, detailed routing 83 minutes for seven rounds on fourteen (31.3 GB), the
ECO stage 13 minutes, the final stage one, and the whole sign-off run 18 minutes on twelve cores
(runs/2026-12-24-swap-eco.rst).

Single stages: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `stitch`, `cts`, `global-route`, `route`,
`eco`, `final`, `views`, and `make image` or `make final-image` for the pictures. Stages rebuild by file date.
Everything is built under build/, which may be a link to a cache folder.

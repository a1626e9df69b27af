# pscch_dec

`pscch_dec` is the PSCCH decoder of an NR V2X sidelink modem: a successive-cancellation list polar decoder with
decision-directed channel re-estimation, built as one flat ASAP7 block for 900 MHz at the SS corner. Resource
elements stream in on a 64-bit AXI4-Stream port, the front end estimates the channel from the DMRS (with the
cover-code search), equalizes over two antennas and demaps to 6-bit LLRs, and the list decoder recovers the
64-bit payload and checks its CRC-24. A failed candidate is re-encoded, used as pilots on every data RE and
decoded again, for up to three passes. Results leave on a valid/ready port.

![placement of d086277, macros grey, the south-east keep-out hatched](runs/2026-12-23-east-bank-placement.png)

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst, and the design
review table is doc/design_review.rst. The reference model is in model/.

## Targets and measured results

Slack figures rest on the SRAMs' typical-only views and are estimates. No whole `signoff run` has been made yet.

| target | required | measured | run, commit |
|---|---|---|---|
| list size | 4 to 8, nearest 50,000 cells | 4 (108,010 / 89,984 / 72,863 cells at 8 / 6 / 4 on the first RTL) | runs/2026-12-22-first-synthesis.rst, f811fe8 |
| cells | about 50,000 | 57,390 synthesized (signoff `size`), 57,281 placed, 61,399 after clock tree, hold and global-route repair | signoff --only gatesim,size and `make global-route`, d086277 |
| SRAM macros | eight | six (two upper-stage banks at four paths) | runs/2026-12-22-first-synthesis.rst |
| utilization | 52% | 49.1% placed (taps left out), die 270.0 x 135.0 um | `make check-floorplan`, d086277 |
| setup at SS | WNS >= 0 | -14.9 ps placed, -5.2 ps after the clock tree, -70.6 ps and TNS -0.47 ns after global-route repair | runs/2026-12-23-clock-tree.rst, runs/2026-12-23-congestion.rst |
| hold at SS and FF | WNS >= 0 | +4.3 ps after the clock tree, -7.0 ps after global-route repair | as above |
| global-route overflow | none | 0 | runs/2026-12-23-congestion.rst, d086277 |
| register file read through PE to write | positive slack | +4.8 ps placed (-14.9 ps through the leaf) | `make ci-flow`, 0299d52 |
| SLVT share | at most 28% of cells | 0.4% placed | `make check-floorplan`, 0299d52 |
| longest pass | 3,200 cycles | 2,919 (`bench_pass_cycles`) | signoff --only lock,design,bench,coverage,mutants, 04210e9 |
| three-pass candidate | 9,600 cycles | 8,419 (`bench_candidate_cycles`) | as above |
| survivor loop | 8 cycles per information bit | 7 over 8,184 information bits | `make survivor-loop`, 0299d52 |
| bench against the model | every run bit-exact | 11 of 11 runs pass | signoff --only lock,design,bench,coverage,mutants, 04210e9 |
| coverage | 90% of lines and branches | 100% and 100% (two exclusions with reasons) | as above |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | as above |
| gate-level bench | every run on both netlists | 11 of 11 on the synthesized netlist; the final netlist does not exist yet | signoff --only gatesim,size, 0299d52 |
| detailed routing, GDS, views, DRC, LVS, IR drop, power | signoff PASS | not reached: the first detailed route had not finished | runs/2026-12-23-detailed-route.rst |

The block is **not signed off**. The flow is complete in the Makefile through the views, and `make signoff` runs
the sign-off command and the project's own checks, but the first detailed route (61,399 cells) left 47,258
violations after its first round and had not finished when it was stopped, so no GDS, view or whole sign-off run
exists. The own checks were seen to pass and to fail on development copies of the stitched and clock-tree
databases. Setup nearly closes after the clock tree (-5.2 ps) and reads -70.6 ps (TNS -0.47 ns) after the
global-route repair, which now runs inside the router's incremental mode (-224.7 ps before). The first detailed
route ran on the older global route. The surviving mutant 104 changes only the level-1 pointers between a clear and their first
write, which nothing reads. Open items of the checks that CI runs stand in signoff/pending and tb/pending.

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
tree 13 and global routing 21; the first detailed route ran over an hour on twelve threads without finishing.

Single stages: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `stitch`, `cts`, `global-route`, `route`,
`final`, `views`, and `make image` or `make final-image` for the pictures. Stages rebuild by file date.
Everything is built under build/, which may be a link to a cache folder.

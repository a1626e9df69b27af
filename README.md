# pscch_dec

`pscch_dec` is the PSCCH decoder of an NR V2X sidelink modem: a successive-cancellation list polar decoder with
decision-directed channel re-estimation, built as one flat ASAP7 block for 900 MHz at the SS corner. Resource
elements stream in on a 64-bit AXI4-Stream port, the front end estimates the channel from the DMRS (with the
cover-code search), equalizes over two antennas and demaps to 6-bit LLRs, and the list decoder recovers the
64-bit payload and checks its CRC-24. A failed candidate is re-encoded, used as pilots on every data RE and
decoded again, for up to three passes. Results leave on a valid/ready port.

![placement at four paths, macros grey, the south-east keep-out hatched](runs/2026-12-23-placement.png)

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst, and the design
review table is doc/design_review.rst. The reference model is in model/.

## Targets and measured results

| target | required | measured | run, commit |
|---|---|---|---|
| list size | 4 to 8, nearest 50,000 cells | 4 (108,010 / 89,984 / 72,863 cells at 8 / 6 / 4 on the first RTL) | runs/2026-12-22-first-synthesis.rst, f811fe8 |
| cells | about 50,000 | 57,576 placed (before clock tree and hold repair) | runs/2026-12-23-second-repair.rst, `make ci-flow` |
| SRAM macros | eight | six (two upper-stage banks at four paths) | as above |
| utilization | 52% | 49.5% placed, die 270.0 x 135.0 um | as above |
| setup at SS, placed | about -56 ps on clk, -111 ps on cfg_clk | -5.9 ps on clk, +274.9 ps on cfg_clk, TNS -0.04 ns (estimate: SRAM views typical only) | as above |
| register file read through PE to write | positive slack | +0.2 ps (-5.9 ps through the leaf) | as above |
| SLVT share | at most 28% of cells | 2.2% placed | as above |
| longest pass | 3,200 cycles | 2,919 (`bench_pass_cycles`) | signoff --only lock,design,bench, 760f376 |
| three-pass candidate | 9,600 cycles | 8,419 (`bench_candidate_cycles`) | as above |
| survivor loop | 8 cycles per information bit | 7, held by assertions in `scl_ctrl` | bench, 760f376 |
| bench against the model | every run bit-exact | 11 of 11 runs pass | signoff --only lock,design,bench, 760f376 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | signoff --only design,bench,mutants, d955868 |
| static IR drop | 3% per rail | not run yet | |
| hold at SS and FF, routing, DRC, LVS | signoff PASS | not run yet | |

The block is **not signed off**. The flow ends at placement: the scripts for scan stitching, clock tree, routing,
GDS and the hand-off views are in flow/ and have been tried on the placed database, but none is verified or
part of the Makefile yet, and the whole `signoff run` has not been run. Placed setup meets its target, but the survivor loop's paths sit at 0 to -6 ps before the clock tree (register
file read selects with about 45 loads, the crossbar and the leaf); copies of the select registers, a pre-decoded
select or a register in the leaf path within the loop's spare cycle would give the tree room.
runs/2026-12-23-second-repair.rst gives the worst paths. The surviving mutant 104 changes only the level-1 pointers between a clear and their first
write, which nothing reads. Open items of the checks that CI runs stand in signoff/pending and tb/pending.

## Required tools

- `signoff`, the project's sign-off command, installed on the machine (it is not part of this repository).
- Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, KLayout, Python 3 with NumPy, and the ASAP7 platform
  of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's
self-test, checks that the committed case sets are reproduced by their generator, runs
`signoff run signoff/pscch_dec.toml --only lock,design,bench,mutants`, takes the flow through placement
(`make ci-flow`), runs `signoff run --early` on the placed database, and holds the placed design to the
floorplan targets (`make check-floorplan`). It ends with a line `ci: N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place`, `make image`. Everything is
built under build/, which may be a link to a cache folder.

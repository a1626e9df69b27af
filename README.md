# pscch_dec

**Release 1.3, a 1 GHz grade of the block, is in progress and not signed off.** Its fourth attempt is routed
in detail, and after the timing ECO's threshold swaps the sign-off run reads +3.1 ps setup at SS and 24 checks
passing, 6 open; but the router left 5,552 markers, nearly all where the register file, the processing elements
and the sort meet (x 210 to 240 um, y 30 to 60 um), with 123 shorts, one scan hop misses hold by 3.1 ps at FF and
two pins miss the slew limit (runs/2026-12-25-1ghz-closure.rst). Releases 1.2 and 1.1 stay signed off at 900 MHz,
with their scripts, settings and databases unchanged.

**Release 1.2 (commit 54e94dc) is signed off**, and release 1.1 (commit c6558ba) with it: one `make signoff
NUM_THREADS=11 SIGNOFF_ARGS=--record` on a clean clone of 54e94dc ended SIGNOFF PASS for release 1.1's
configuration (27 passed) and for the ECO's (28 passed), with 17 of 17 project checks on each database. Release
1.2 is the DECODE_FAIL interrupt, made as a functional ECO on release 1.1's final database.

`pscch_dec` is the PSCCH decoder of an NR V2X sidelink modem: a successive-cancellation list polar decoder with
decision-directed channel re-estimation, built as one flat ASAP7 block for 900 MHz at the SS corner. Resource
elements stream in on a 64-bit AXI4-Stream port, the front end estimates the channel from the DMRS (with the
cover-code search), equalizes over two antennas and demaps to 6-bit LLRs, and the list decoder recovers the
64-bit payload and checks its CRC-24. A failed candidate is re-encoded, used as pilots on every data RE and
decoded again, for up to three passes. Results leave on a valid/ready port.

![placement of release 1.2's ECO database (54e94dc) by unit, macros grey, the south-east keep-out hatched](runs/2026-12-25-eco-layout.png)

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst, the design
review table is doc/design_review.rst, and doc/integration.rst is for chip integration. The reference model is
in model/.

## Release 1.3: the 1 GHz grade

The grade runs `clk` at 1.000 ns and `cfg_clk` at 2.000 ns, so one instance sustains 26 candidates per 250 us slot
where release 1.2 sustains 23. It keeps release 1.2's function, ports, pins, pin order, outline and macros and the
same budgets in cycles (the specification, 1 GHz grade). It is synthesized afresh from release 1.2's RTL and built
by its own flow in build/1ghz (flow/1ghz.mk). The released stage scripts run unchanged for the grade through
flow/1ghz/stage.tcl, which lays the grade's settings (flow/1ghz/settings.tcl: constraints/func_1ghz.sdc, the
mapping target, release 1.1's core, the decoder regions' density, the fitted wire RC) over flow/util.tcl; a stage
that works differently has its own script in flow/1ghz/ (placement, clock tree, scan stitch, global routing, the
routing ECO, views). The grade's stages run on 8 threads, its detailed routes on 14, whatever NUM_THREADS says. Its
sign-off configuration is signoff/pscch_dec_1ghz.toml, with the locked limits and a frozen table that keeps ports,
pins, pin order and outline against release 1.1's final database.

Releases 1.1 and 1.2 are held as they were: every released stage runs at the thread count of its release build
whatever NUM_THREADS says (14, and 12 for the ECO's apply and route stages), flow/release_stamps.txt keeps every
released stage's content stamp and flow/release_digests.txt the digests of their netlists, databases and SPEF,
and CI recomputes the stamps from the committed files (`make check-release-stamps`, 38 of 38).

| target | grade | grade, best so far | run | release 1.2, 54e94dc |
|---|---|---|---|---|
| clocks | `clk` 1.000 ns, `cfg_clk` 2.000 ns | constraints/func_1ghz.sdc | | 1.111 ns, 2.222 ns |
| port budgets | 400 ps `re_`, 500 ps `res_`, 1,000 ps `axil_` and `irq`, 500 ps other ports | written back as the grade's SDC and held to these by the views read-back | `make 1ghz-views`, attempt 4 | 445, 555, 1,111, 555 ps |
| setup at SS | WNS >= 0 | +3.1 ps, 0 TNS in both modes, extracted, on attempt 4's route, which still has router markers (-34.0 ps before the timing ECO's threshold swaps; -4.7 ps at global route) | sign-off run on the tree of bda31d9, `make 1ghz-signoff FIX_REROUTE=0` | +3.3 ps, routed and extracted |
| release 1.2's database at 1 GHz | | -107.7 ps, -58.3 ns TNS, 1,153 endpoints (704 in the register file) | `make grade-gap`, runs/2026-12-25-1ghz-gap.rst | |
| hold at SS and FF | WNS >= 0 | +7.7 ps SS, -3.1 ps FF and -0.5 ps TT on one scan path (`low_select[13]` to an SI pin) | as for setup | +3.1 ps SS, +2.5 ps FF |
| register file read through PE to write | positive slack | +7.9 ps at SS, extracted (`xbar_select[14]` to `stage16_llr[317]`) | `make 1ghz-project-checks`, attempt 4 | +3.3 ps |
| cycles | 3,200 a pass, 9,600 a candidate, 8 per information bit | 2,919, 8,419, 7 (the bench at 1 ns, the workload's mask) | sign-off run, bda31d9 | the same |
| bench, coverage, mutants, function | pass | pass: 16 of 16 bench items, coverage, mutants, gate-level simulation, equivalence and the RTL checks | sign-off run, bda31d9 | pass |
| SLVT | at most 28% of cells | 5.3% (3,396 of 63,745) | `make 1ghz-project-checks`, attempt 4 | 1.7% |
| utilization | 52% plus or minus 3% | 51.2% (63,745 cells, 9,328.7 um2 of cells) | as above | 51.5% |
| `clk` insertion and skew, all registers | reported | 341.9 ps mean at SS, 197.6 ps at FF; spread 197.9 ps at SS, 120.6 ps at FF, of which about 120 ps is the lower read selects' early tap on purpose | `make 1ghz-project-checks`, attempt 4 | 344.6 ps, 113.4 ps skew at SS |
| power at the workload, TT | reported | 52.3 mW (40.7 mW of it the macros' stated figures) | sign-off run, bda31d9 | 47.0 mW |
| static IR drop | 3% per rail (4.5 and 3.4 mW per macro) | 1.99% (13.9 mV) | sign-off run, bda31d9 | 1.45%, 1.33% (4 and 3 mW) |
| routing, DRC, LVS | clean | not clean: 5,552 router markers, 390 deck markers beyond a stock block's, 123 shorts, nearly all where the register file, processing element and sort regions meet | sign-off run, bda31d9 | pass |
| sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 24 checks pass, antenna does not apply (the kit has no antenna rules), and routing, drc, lvs, slack (hold at FF and TT, both modes), electrical (two slews at SS, both modes) and record are open, listed in signoff/pending, slack and electrical by those items | sign-off run on the tree of bda31d9 with its pending list; the whole run again on the grade rebuilt from an empty folder (trees of 6ae6a3d to d485e3e) read SIGNOFF OPEN with the same 24 checks passing, the same items open and none failed (runs/2026-12-25-1ghz-closure.rst) | SIGNOFF PASS |
| CI | about 20 minutes | 12 of 12 steps in 2,413 s from a clean clone with an empty HOME and environment, on an otherwise idle machine, of which the release's flow to placement took 1,548 s and the grade's placement 1,796 s (2,041 s for f62eca1 on the same machine, 1,074 s on an idle earlier machine, bda31d9) | rehearsal of 6f0351f | |

Slack figures rest on the SRAMs' typical views and are estimates, and every figure of attempt 4's route is taken on
a route that the router left with markers, some of them shorts. Attempts 1 to 3 failed at global route on the
register file's loop: the select registers, the read crossbar, the leaf logic and the write of the lower stages
in one cycle. The fourth attempt took it apart without touching the RTL. The five `low_source` select flip-flops,
which start most of those paths and were clocked 80 ps after the registers that they feed, get an early clock
tap 120 ps ahead of the register mean; the global router is resistance-aware, which keeps the high-fanout select
and crossbar nets off M2 and M3 (before repair -52.5 ps in place of -205.1 ps); and the global-route repair mends
setup before hold, to a 2 ps hold margin, so that its hold buffers no longer land on the setup paths. After
detailed routing and the timing ECO's threshold swaps setup passes. What is left is routability: the router's
markers gather in one 30 x 30 um window where the decoder regions meet beside the east bank, and the routing ECO's
second route, which would clear them, fails on a port among its slow pins in the release's script. The plan's last
lever, one more cycle in the survivor loop (7 of 8 are used), has not been needed so far and was not started.

![routed layout of the grade's fourth attempt by unit, macros grey, the south-east keep-out hatched](runs/2026-12-26-1ghz-routed-layout.png)

## Release

Release 1.2 adds the DECODE_FAIL interrupt (IRQ_STATUS[1] and IRQ_ENABLE[1]): it is set when a result is taken
with `res_crc_ok` 0 after one to three passes, so firmware learns of candidates that failed every pass without
watching the result port. It is made as a functional ECO on release 1.1's final database. Release 1.1's RTL,
scripts and sign-off configuration stay as they were, so `make` still rebuilds and signs off that database, and
the change is the patches in eco/ (RTL, bench, model), which make applies to a copy under build/eco/src. The ECO
stages (flow/eco.mk) synthesize the copy, compare the two netlists function by function (flow/eco_diff.py), bring
the cones of the two changed points (`u_cfg_regs.axil_rdata[1]_reg` and the `irq` port) and of the four new
flops into the database with every other cell where it was (flow/eco_apply.tcl), route (flow/eco_route.tcl), and
then run the release's extraction, timing ECO, final stage and views on the ECO's own build folder, build/eco/flow.
The ECO has its own sign-off configuration (signoff/pscch_dec_eco.toml), with the same locked limits, a frozen
table against release 1.1's final database and its own goals, and its own project checks. The run is
runs/2026-12-25-decode-fail-eco.rst.

The ECO's synthesis keeps release 1.1's gate mapping of every module whose source the patches leave alone
(flow/eco_synth.tcl, flow/eco_hybrid.py), and make proves that netlist equal to the patched RTL's own flat
synthesis before anything reads it; synthesized alone, the patched RTL was mapped differently in unchanged
modules, and the sign-off command's equivalence check left three CRC syndrome registers undecided.

The release 1.2 run is `make signoff NUM_THREADS=11 SIGNOFF_ARGS=--record` on a clean clone of 54e94dc with a
copy of the development build folder. Its content stamps found every stage's inputs equal to 54e94dc's, so no
stage ran again: release 1.1's stages are those of the release run of c6558ba, and the ECO's stages were built in
the development build on the commits named in runs/2026-12-25-decode-fail-eco.rst. The run took 49 minutes:
release 1.1's sign-off and project checks, then the ECO's. Rows below name their run.

Release 1.1 is commit c6558ba (runs/2026-12-25-routing-eco.rst): one clean clone built with `NUM_THREADS=14`,
`make route` on a796b92 and `make signoff SIGNOFF_ARGS=--record` on 459d431 and c6558ba. Release 1.0 (3903af3,
runs/2026-12-24-closure.rst) was not signed off.

## Targets and measured results

Slack, power and IR figures rest on the SRAMs' typical-only views and are estimates. The release 1.2 column
comes from the run of 54e94dc: the sign-off command on the ECO's database and `make eco-project-checks`; the
release 1.1 columns name their runs.

| target | required | release 1.2, 54e94dc | release 1.1 | release 1.1 figure's run |
|---|---|---|---|---|
| list size | 4 to 8, nearest 50,000 cells | unchanged | 4 (108,010 / 89,984 / 72,863 cells at 8 / 6 / 4 on the first RTL) | runs/2026-12-22-first-synthesis.rst, f811fe8 |
| cells | about 50,000 | 57,586 synthesized; 64,620 placed: 36 added (32 cone cells, 4 scan flops), 8 removed, 0 moved | 57,540 synthesized, 64,592 placed after clock tree, repair, routing ECO and routing | release run, c6558ba |
| SRAM macros | eight | unchanged | six (two upper-stage banks at four paths) | runs/2026-12-22-first-synthesis.rst |
| outline | 270 x 135 um (36,450 um2), aspect 1.99 to 2.01 | unchanged (frozen check: ports, pins, pin order, outline) | 270.0 x 135.0 um, 36,450 um2, aspect 2.0 | release run, c6558ba |
| utilization | 52% | 51.5% (`check-final`) | 51.5% (`check-final`, fill, decap and taps left out) | release run, c6558ba |
| setup at SS | WNS >= 0 | +3.3 ps in func, TT +196.1 ps, FF +264.0 ps; shift +4.34 ns | +4.3 ps in func, TT +224.5 ps, FF +283.0 ps; shift +4.36 ns | release run, c6558ba |
| hold at SS and FF | WNS >= 0 | SS +3.1 ps, TT +3.2 ps, FF +2.5 ps; the same in shift | SS +3.7 ps, TT +3.6 ps, FF +2.6 ps; the same in shift | release run, c6558ba |
| global-route overflow | none | not measured: the apply stage's incremental global route (`global_route -end_incremental`) wrote no congestion report and printed no overflow figure; the ECO route then reached 0 markers | 0 | release run, c6558ba |
| register file read through PE to write | positive slack | +3.3 ps at SS, extracted, on the same path | +8.3 ps at SS, extracted (xbar_select[6] to stage16_llr[177]; +4.5 ps was release 1.0's) | `make project-checks` on the release 1.1 database, runs of dbc75e1 and 54e94dc |
| SLVT share | at most 28% of cells | 1.7% (1,080 of 64,620) | 1.6% (1,062 of 64,592) | `make project-checks`, release run, c6558ba |
| longest pass, the workload's mask | 3,200 cycles | 2,919 (2,954 with 88 ones on the odd positions, runs/2026-12-26-mask-cycles.rst) | 2,919 (`bench_pass_cycles`) | release run, c6558ba |
| three-pass candidate, the workload's mask | 9,600 cycles | 8,419 (8,524 with the same mask) | 8,419 (`bench_candidate_cycles`) | release run, c6558ba |
| survivor loop | 8 cycles per information bit | 7 over 8,184 information bits | 7 over 8,184 information bits | `make project-checks`, release run |
| bench against the model | every run bit-exact | 16 of 16 bench items pass (one more run, `+test=decode_fail`) | 15 of 15 bench items pass | release run, c6558ba |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% (two exclusions with reasons) | release run, c6558ba |
| mutants | 85% of 30, 70% of 20 in control | 100%, 95% (19 of 20; the same survivor) | 100%, 95% (19 of 20; the survivor proved equivalent) | release run, c6558ba |
| gate-level bench | every run on both netlists | 24 of 24 | 22 of 22 | release run, c6558ba |
| power | -- | 47.0 mW at TT (estimate) | 47.0 mW (46.995) at the workload at TT (estimate) | release run, c6558ba |
| static IR drop | 3% per rail | VDD 1.45% (10.1 mV), VSS 1.33% (9.3 mV) (estimate) | VDD 1.45% (10.1 mV), VSS 1.33% (9.3 mV) (estimate) | release run, c6558ba |
| detailed routing | no violation | 0 markers: every net routed again, 0 after the twelfth round (92 minutes on 12 threads) | 0 markers: the routing ECO's second route reached 0 in its eleventh round; the sign-off routing check passes | release run, c6558ba |
| DRC | no class beyond a stock block | 0 beyond a stock block's on 76 of 378 windows | 0 beyond a stock block's on the deck's 76 of 378 windows | release run, c6558ba |
| LVS | clean | pass | pass: no short, no open, every database wire in the GDS | release run, c6558ba |
| clock-pin slew at TT | 60 ps | 43.1 ps, 0 of 9,581 pins over | 43.1 ps, 0 of 9,577 pins over | release run, 3903af3 |
| port register skew | signoff limits | clk 34.4 ps, cfg_clk 14.2 ps | clk 33.2 ps of 55.6 ps, cfg_clk 14.2 ps of 111.1 ps (SS) | release run, 3903af3 |
| clock insertion delay and skew, all registers | reported | clk mean 344.6 ps, skew 113.4 ps at SS (207.0 ps, 70.9 ps at FF); cfg_clk mean 360.9 ps, skew 42.9 ps at SS (215.7 ps, 28.1 ps at FF); crossings' worst slack +36.8 ps setup (SS), +10.9 ps hold (FF) | clk mean 343.1 ps, skew 109.6 ps at SS (206.1 ps, 68.6 ps at FF); cfg_clk mean 361.0 ps, skew 43.3 ps at SS (215.9 ps, 27.4 ps at FF); cfg_clk's mean 9.8 ps above clk's at FF; crossings see launch minus capture from -58.5 to +97.7 ps at SS, worst slack +37.2 ps setup (SS), +11.0 ps hold (FF) | `make check-clocks`, release run, c6558ba |
| electrical | kit limits | pass: every port buffered (the new gates read `res_ready` behind its port buffer); no pin over the 320 ps slew limit (308.3 ps worst, at FF) | pass: no pin over the 320 ps slew limit at SS, TT or FF (290.5 ps worst in the timing ECO's session) | release run, c6558ba |
| scan shift, four-state reset | pass | 8 chains of 1,196 to 1,201 flops (the four new flops in chain 3), 2,410 cycles, 86,327 checks, 0 errors; no unknown control output after reset; 17 of 17 project checks | 8 chains of 1,196 to 1,197 flops, 86,235 checks, 0 errors; no unknown control output after reset | `make project-checks`, release run |
| hand-off views | load and agree | `make eco-views` read-back passes; every input and output setup slack of the Liberty models within 5 ps of the block's but `scan_out[2]` and `scan_out[7]` (10.1 ps at SS, 14.0 ps at FF) | 20 read-back check lines pass; Liberty port slacks differ from the block's own by more than 5 ps (cause not found) | release run, 3903af3 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed (lock not applicable outside the project folder; record wrote its rows) | SIGNOFF PASS: 27 passed, again in the run of 54e94dc | release run, c6558ba |

## What is closed and what is open

Release 1.2 closes the interrupt change and the findings D1 to D6 of its plan's review (doc/design_review.rst).
It also settles two questions of release 1.1:

- The Liberty models' port slacks now agree with the block's own within 5 ps at every input and every output
  in setup, except `scan_out[2]` and `scan_out[7]` (up to 10.0 ps at SS and 13.9 ps at FF, optimistic). The
  differences had four causes: `write_timing_model` leaves the derates out of the arcs, the 10 fF output load
  was counted twice, the read-back pair's clock counted output budgets the other way from the block, and the
  models have no early output arcs. The views are now written without the output load, and the read-back
  compares against the block's slacks without derates, with the block's reference-pin counting
  (doc/integration.rst, Hand-off views). The two scan outputs lack their port wire's resistance in the model,
  and output hold cannot be modelled; both stay listed, and the agreement is reported, not bounded.
- The ECO's netlist now keeps release 1.1's mapping of every unchanged module and is proven equal to the patched
  RTL's flat synthesis, so the equivalence check proves all 9,577 registers in 38 s (three were undecided after
  1,127 s against the patched RTL's own synthesis).
- An incremental detailed route does not serve: with the wires of six nets removed on the final database, the
  router's first round took 22 minutes on 7 threads and left 896 markers, and its second round stopped with
  DRT-1231 on an untouched pin. With that pin's net removed too, on 12 threads, the first two rounds took 13.6
  and 13.3 minutes and left 927 and 899 markers, and the third stopped with DRT-1231 on another untouched pin.
  Both ECO stages therefore route every net again from its guides (92 minutes to 0 markers on 12 threads).

Open, none of them a sign-off check:

- The two scan outputs' model gap and the models' missing output hold arcs, above.
- A functional ECO and the routing ECO each cost a full detailed route (92 minutes for this one on 12 threads).
- The `rtl` check proves 30,070 of 30,081 compare points of the ECO's database against the patched RTL and rests
  11, all CRC syndrome bits of `u_path_state`, on 64 random runs of 20,000 cycles, as it does for release 1.1.

The surviving mutant 104 changes only the level-1 pointers between a clear and their first write, which
nothing reads.

## Required tools

- `signoff`, the project's sign-off command, installed on the machine (it is not part of this repository).
- Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the
  ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-test,
checks that the committed case sets are reproduced by their generator, runs `signoff run signoff/pscch_dec.toml
--only lock,design,bench,coverage,mutants` and the same on the ECO's configuration (after `make eco-sources` and
the patched model's self-test), takes the flow through placement (`make ci-flow`), runs `signoff run --early` on
the placed database, and holds the placed design to the floorplan targets (`make check-floorplan`). It also
recomputes every released stage's content stamp from the committed files and holds it to flow/release_stamps.txt
(`make check-release-stamps`). It takes the 1 GHz grade the same way: its synthesis, floorplan, power grid and scan
flops beside the release's own, its placement after the function runs (`make 1ghz-ci-flow`), then `signoff run
signoff/pscch_dec_1ghz.toml --early` on its placed database and `make 1ghz-check-floorplan`. It ends with a line
`ci: N passed, N failed`. The function runs of both configurations go one after the other beside the flow, each
share of the cores held by affinity. A rehearsal of `.ci/run` on 0e7c164 from a clean clone with an empty HOME and
environment passed 12 of 12 steps in 1,590 s beside a detailed route on 14 threads, that of bda31d9 in 1,074 s on
an idle machine; that of cc1a88e took 1,204 s (the release's flow to placement 770 s, the two function runs 161 s
and 167 s, then the grade's placement 843 s on their share), and that of 516e8ba, before the grade, 917 s.

`make signoff` builds everything from a clean checkout: synthesis, floorplan, power grid, scan flops, placement
(with the scan-enable buffer tree), scan stitching, clock trees, global and detailed routing, the routing ECO
(the first route extracted, slew buffers where it reads a sink over 290 ps, and every net routed again), the
second route's extraction and the timing ECO (threshold-voltage swaps only), the final database and GDS, and
the hand-off views. It then runs `signoff run signoff/pscch_dec.toml` and the project's own checks
(`make project-checks`): a scan shift through all eight chains and a four-state reset simulation in Icarus, the
survivor-loop length from the bench, utilization, keep-out, pin sides, macro orientation, routing layers, SLVT
share and the register file's read-through-PE-to-write path on the final database, and the clock trees'
insertion delay, skew and crossings at SS and FF (`make check-clocks`). Then it builds release 1.2's ECO on
that final database (`make eco-signoff`): the patched sources, their synthesis, the netlist comparison, the
apply and route stages, extraction, timing ECO, final stage and views in build/eco/flow, then
`signoff run signoff/pscch_dec_eco.toml` and the same project checks on the ECO's database, netlist and chains
in build/eco/checks. A whole run from an empty build folder takes over six hours at 14 threads.

Single stages: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `stitch`, `cts`, `global-route`, `route`, `fix`,
`eco`, `final`, `views`, and `make image` or `make final-image` for the pictures; for the ECO, `make eco-sources`,
`eco-synth`, `eco-diff`, `eco-apply`, `eco-route`, `eco-final`, `eco-views`, `eco-image` and `eco-project-checks`,
with `make eco-diff-check` for the comparison's own checks and `make eco-frozen` to write the ECO configuration's
frozen table again. The 1 GHz grade (flow/1ghz.mk) builds in build/1ghz/flow with `make 1ghz-synth`,
`1ghz-floorplan`, `1ghz-pdn`, `1ghz-scan`, `1ghz-place`, `1ghz-stitch`, `1ghz-cts`, `1ghz-global-route`,
`1ghz-route`, `1ghz-fix`, `1ghz-eco` and `1ghz-final`, and `make 1ghz-area` reports the cells, cell area and
utilization of every stage built. It synthesizes release 1.2's patched RTL afresh and runs the released stage
scripts unchanged through flow/1ghz/stage.tcl, which lays the grade's settings (flow/1ghz/settings.tcl: its
constraints, mapping target and fixed core) over flow/util.tcl. A stage that works differently for the grade has
its own script under flow/1ghz/: placement (a setup margin, setup repair's buffers joining the decoder regions, and
repair rounds after legalization), the clock tree (larger register leaves, the SRAM taps behind buffer chains, the
lower read selects' early tap), the stitch stage, which puts the scan pins back where release 1.1 has them, global
routing (resistance-aware, setup repaired before hold), the routing ECO (the release's second route only where
the first route left markers or slow sinks; `FIX_REROUTE=0` passes the first route on as it is) and the views. Each stage depends on a
stamp (build/flow/stamps/, build/eco/flow/stamps/, build/1ghz/flow/stamps/) of the MD5 sums of its input files and
the settings that it reads, so a stage runs again only when the content of its inputs changes, not their dates.
Everything is built under build/, which may be a link to a cache folder.

The grade's hand-off views come from `make 1ghz-views`, into build/1ghz/flow/views/. flow/1ghz/views.tcl runs
the released views script with the grade's functional constraints, and the views are read back as release 1.2's
are. The read-back also holds the functional SDC to the grade's clocks and port budgets and times the pair of
Liberty models at them (flow/1ghz/check_views.tcl), and `make 1ghz-check-views-bad` shows it failing on six
broken views. `make 1ghz-project-checks` runs the 17 project checks on the grade's database, netlist and chains in
build/1ghz/checks, with check-final and check-clocks run through flow/1ghz/stage.tcl so that they time the grade
with its own constraints. `make 1ghz-signoff` runs `signoff run signoff/pscch_dec_1ghz.toml` and then those
checks. `make signoff` now covers three designs. After release 1.1's and release 1.2's parts it builds and signs
off the grade, and it ends with `make check-release-digests`, which holds the released netlists and databases to
the digests of their release runs.

## Hand-off views

Release 1.2's views come from the ECO's final database: `make eco-views` writes them into build/eco/flow/views/.
`make views` still builds release 1.1's into build/flow/views/. Both read the views back; a view that fails to load
or disagrees with the final database fails the target. `make check-views-bad` shows the read-back failing on three
broken views.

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
